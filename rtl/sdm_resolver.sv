// ----------------------------------------------------------------------------
// sdm_resolver.sv: decoded bits to PCS labels
// ----------------------------------------------------------------------------

module sdm_resolver (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_sent,
  input  logic [1:0]  frame_sent_slot,
  input  logic        frame_claim,
  input  logic [1:0]  claim_slot,
  output logic        expire_event,
  output logic        stale_event,
  output logic        short_event,
  output logic        long_event,
  output logic        cand_rd_valid,
  output logic [1:0]  cand_rd_slot,
  output logic [7:0]  cand_rd_word,
  input  logic [95:0] cand_rd_data,
  input  logic        dec_bit_valid,
  output logic        dec_bit_ready,
  input  logic [63:0] dec_bit_data,
  input  logic        dec_bit_last,
  input  logic [1:0]  dec_bit_tag,
  output logic        pcs_valid,
  input  logic        pcs_ready,
  output logic [27:0] pcs_label,
  output logic        pcs_last
);

  // --------------------------------------------------------------------------
  // Decoded-bit input register
  // --------------------------------------------------------------------------

  logic        accept;
  logic        input_clk;
  logic        input_valid;
  logic        input_fresh;
  logic [63:0] input_data;
  logic        input_last;
  logic [1:0]  input_tag;
  logic        move;

  assign accept = dec_bit_valid & dec_bit_ready;

  sdm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= dec_bit_data;
    input_last <= dec_bit_last;
    input_tag  <= dec_bit_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_fresh <= 1'b0;
    end else begin
      input_valid <= accept | (input_valid & ~move);
      input_fresh <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  // A decoded frame is classed in the cycle after its first beat is accepted,
  // and the class travels with each beat. A frame_sent that arrives while a
  // beat waits behind a full queue must not make a stale frame live.
  logic [3:0] waiting;
  logic [3:0] slot_gen;
  logic       expect_first;
  logic       frame_live;
  logic       frame_gen;
  logic [1:0] frame_slot;
  logic [5:0] frame_beat;
  logic       live_now;
  logic       gen_now;
  logic [1:0] slot_now;
  logic [5:0] beat_now;
  logic       out_now;
  logic       pad_now;
  logic [9:0] class_now;
  logic [9:0] class_kept;
  logic [9:0] class_push;
  logic       kept_mark;

  assign live_now  = expect_first ? waiting[input_tag] : frame_live;
  assign gen_now   = expect_first ? slot_gen[input_tag] : frame_gen;
  assign slot_now  = expect_first ? input_tag : frame_slot;
  assign beat_now  = expect_first ? 6'd0 : frame_beat;
  assign out_now   = live_now & ~beat_now[5];
  assign pad_now   = out_now & input_last & ~&beat_now[4:0];
  assign class_now = {out_now, pad_now, gen_now, slot_now, beat_now[4:0]};

  // --------------------------------------------------------------------------
  // Slot claims
  // --------------------------------------------------------------------------

  // A new frame claims its slot two edges after its first beat. If the
  // slot's earlier frame has not given its last PCS beat, that frame
  // expires: the slot's generation flips, so every later candidate read for
  // it gives labels 0, and a decoded frame still in progress for it is closed
  // and padded out to 128 PCS beats.
  logic [3:0] slot_open;
  logic [3:0] blank_pending;
  logic       claim_open;
  logic       after_first;
  logic       after_live;
  logic [1:0] after_slot;
  logic [5:0] after_beat;
  logic       starting_now;
  logic       close_frame;
  logic       pad_needed;
  logic       mark_input;
  logic       mark_queue;
  logic       mark_work;
  logic       start_close;
  logic       frame_unclaimed;
  logic       after_unclaimed;

  assign claim_open = frame_claim & slot_open[claim_slot];

  // A claim closes the decoded frame in progress only if no claim of its
  // slot has come since its first beat was classed. A generation bit
  // cannot tell, since it matches again after two claims.
  always_ff @(posedge clk) begin
    if (rst)
      frame_unclaimed <= 1'b0;
    else if (frame_claim && claim_slot == after_slot)
      frame_unclaimed <= 1'b0;
    else if (input_fresh && expect_first)
      frame_unclaimed <= 1'b1;
  end

  // Frame state once the beat classed at this edge, if any, is counted
  assign after_first     = input_fresh ? input_last : expect_first;
  assign after_live      = input_fresh ? live_now : frame_live;
  assign after_slot      = input_fresh ? slot_now : frame_slot;
  assign after_beat      = input_fresh ? beat_now + {5'd0, ~beat_now[5]} : frame_beat;
  assign after_unclaimed = (input_fresh & expect_first) | frame_unclaimed;

  assign starting_now = input_fresh & expect_first & input_tag == claim_slot;
  assign close_frame  = claim_open & ~after_first & after_live & after_slot == claim_slot & after_unclaimed;
  assign pad_needed   = close_frame & ~after_beat[5];

  // The padding follows the youngest beat of the closed frame, wherever it is
  assign mark_input  = pad_needed & input_valid;
  assign mark_queue  = pad_needed & ~input_valid & queue_count != 2'd0;
  assign mark_work   = pad_needed & ~input_valid & queue_count == 2'd0 & work_valid;
  assign start_close = pad_needed & ~input_valid & queue_count == 2'd0 & ~work_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
    end else if (close_frame) begin
      expect_first <= 1'b1;
    end else if (input_fresh) begin
      expect_first <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (input_fresh) begin
      frame_live <= live_now;
      frame_gen  <= gen_now;
      frame_slot <= slot_now;
      frame_beat <= beat_now + {5'd0, ~beat_now[5]};
      class_kept <= class_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      kept_mark <= 1'b0;
    else if (accept)
      kept_mark <= 1'b0;
    else if (mark_input)
      kept_mark <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      if (input_fresh && expect_first)
        waiting[input_tag] <= 1'b0;
      if (frame_claim)
        waiting[claim_slot] <= 1'b0;
      if (frame_sent)
        waiting[frame_sent_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_event  <= 1'b0;
      short_event  <= 1'b0;
      long_event   <= 1'b0;
      expire_event <= 1'b0;
    end else begin
      stale_event  <= input_fresh & expect_first & ~waiting[input_tag];
      short_event  <= input_fresh & pad_now;
      long_event   <= input_fresh & out_now & (&beat_now[4:0]) & ~input_last;
      expire_event <= claim_open;
    end
  end

  always_comb begin
    class_push = input_fresh ? class_now : class_kept;
    class_push[8] = class_push[8] | (~input_fresh & kept_mark) | mark_input;
  end

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------

  logic [1:0][73:0] entry;
  logic [1:0]       entry_mark;
  logic             queue_head;
  logic             queue_tail;
  logic [1:0]       queue_count;
  logic [1:0]       count_next;
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic             pop;
  logic [73:0]      head;
  logic             head_pad;
  logic             youngest;

  assign move       = input_valid & (queue_count != 2'd2 | pop);
  assign count_next = queue_count + {1'b0, move} - {1'b0, pop};
  assign held_next  = held + {1'b0, accept} - {1'b0, pop};
  assign head       = entry[queue_head];
  assign head_pad   = head[72] | entry_mark[queue_head] | (mark_queue & queue_count == 2'd1);
  assign youngest   = ~queue_tail;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [73:0] stored;

    sdm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (move & queue_tail == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {class_push, input_data};
    end

    assign entry[index] = stored;

    always_ff @(posedge clk) begin
      if (rst)
        entry_mark[index] <= 1'b0;
      else if (move && queue_tail == index)
        entry_mark[index] <= 1'b0;
      else if (mark_queue && youngest == index)
        entry_mark[index] <= 1'b1;
    end
  end

  // Ready stays high while the input register and queue hold two beats or
  // fewer, which leaves room for the beat taken in the cycle ready falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head    <= 1'b0;
      queue_tail    <= 1'b0;
      queue_count   <= '0;
      held          <= '0;
      dec_bit_ready <= 1'b0;
    end else begin
      queue_head    <= queue_head ^ pop;
      queue_tail    <= queue_tail ^ move;
      queue_count   <= count_next;
      held          <= held_next;
      dec_bit_ready <= held_next != 2'd3;
    end
  end

  // --------------------------------------------------------------------------
  // Working beat
  // --------------------------------------------------------------------------

  logic        work_clk;
  logic        work_valid;
  logic [63:0] work_data;
  logic        work_out;
  logic        work_pad;
  logic        work_padding;
  logic        work_blank;
  logic        work_gen;
  logic [1:0]  work_slot;
  logic [4:0]  work_beat;
  logic        work_final;
  logic [2:0]  word;
  logic [1:0]  outstanding;
  logic        issue;
  logic        finish;
  logic        extend;
  logic        free_next;
  logic        pcs_accept;
  logic        frame_boundary;
  logic        frame_ends;
  logic        start_blank;
  logic [1:0]  blank_slot;
  logic [1:0]  blank_head;
  logic        head_first;

  // Three PCS beats in flight cover the six-cycle credit loop at full rate
  assign issue     = work_valid & work_out & (word[0] | outstanding != 2'd3);
  assign finish    = work_valid & (~work_out | (issue & &word));
  assign extend    = finish & work_out & (work_pad | mark_work) & ~work_final;
  assign free_next = ~work_valid | (finish & ~extend);

  // An expired frame that had not started is sent as a blank frame, between
  // frames and ahead of the decoded beats that wait, also at the edge at
  // which a frame's last beat leaves the work stage.
  assign frame_ends  = finish & ~extend & work_out & work_final;
  assign start_blank = |blank_pending & (frame_boundary | frame_ends) & free_next & ~start_close;
  assign pop         = queue_count != 2'd0 & free_next & ~start_blank;
  assign head_first  = head[73] & head[68:64] == 5'd0;

  always_comb begin
    blank_slot = blank_head;
    for (int step = 3; step >= 0; step--) begin
      if (blank_pending[blank_head + 2'(step)])
        blank_slot = blank_head + 2'(step);
    end
  end

  sdm_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (rst | pop),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_data <= head[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      work_valid <= 1'b0;
    else if (pop || start_blank || start_close)
      work_valid <= 1'b1;
    else if (finish && !extend)
      work_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {work_out, work_gen, work_slot, work_beat} <= {head[73], head[71:64]};
      work_pad     <= head_pad;
      work_final   <= &head[68:64];
      work_padding <= 1'b0;
      work_blank   <= 1'b0;
    end else if (start_blank) begin
      work_out     <= 1'b1;
      work_pad     <= 1'b1;
      work_slot    <= blank_slot;
      work_beat    <= 5'd0;
      work_final   <= 1'b0;
      work_padding <= 1'b1;
      work_blank   <= 1'b1;
    end else if (start_close) begin
      work_out     <= 1'b1;
      work_pad     <= 1'b1;
      work_slot    <= claim_slot;
      work_beat    <= after_beat[4:0];
      work_final   <= &after_beat[4:0];
      work_padding <= 1'b1;
      work_blank   <= 1'b1;
    end else if (extend) begin
      work_pad     <= 1'b1;
      work_beat    <= work_beat + 5'd1;
      work_final   <= &work_beat[4:1];
      work_padding <= 1'b1;
    end else if (mark_work) begin
      work_pad     <= 1'b1;
    end
  end

  // Frame boundary of the PCS port, as the work stage sees it
  always_ff @(posedge clk) begin
    if (rst)
      frame_boundary <= 1'b1;
    else if ((pop && head_first) || start_blank || start_close)
      frame_boundary <= 1'b0;
    else if (frame_ends)
      frame_boundary <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_gen      <= '0;
      slot_open     <= '0;
      blank_pending <= '0;
      blank_head    <= '0;
    end else begin
      if (pcs_accept && pcs_last && !out_blank && out_gen == slot_gen[out_slot])
        slot_open[out_slot] <= 1'b0;
      if (start_blank) begin
        blank_pending[blank_slot] <= 1'b0;
        blank_head <= blank_slot + 2'd1;
      end
      if (frame_claim) begin
        slot_gen[claim_slot] <= ~slot_gen[claim_slot];
        slot_open[claim_slot] <= 1'b1;
      end
      if (claim_open)
        blank_pending[claim_slot] <= waiting[claim_slot] & ~starting_now;
    end
  end

  assign pcs_accept = pcs_valid & pcs_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      word        <= '0;
      outstanding <= '0;
    end else begin
      word        <= word + {2'd0, issue};
      outstanding <= outstanding + {1'b0, issue & ~word[0]} - {1'b0, pcs_accept};
    end
  end

  // --------------------------------------------------------------------------
  // Candidate reads
  // --------------------------------------------------------------------------

  logic [7:0] request_codes;
  logic       request_second;
  logic       request_last;
  logic       request_blank;
  logic       request_gen;
  logic       lookup_valid;
  logic [7:0] lookup_codes;
  logic       lookup_second;
  logic       lookup_last;
  logic       lookup_blank;
  logic       lookup_gen;
  logic [1:0] lookup_slot;

  always_ff @(posedge clk) begin
    if (rst)
      cand_rd_valid <= 1'b0;
    else
      cand_rd_valid <= issue;
  end

  // Padding resolves with c = 0. A read for a frame whose slot has been
  // claimed since gives labels 0, because the new frame is writing the slot.
  always_ff @(posedge clk) begin
    if (issue) begin
      cand_rd_slot   <= work_slot;
      cand_rd_word   <= {work_beat, word};
      request_codes  <= work_padding ? 8'd0 : work_data[8*word +: 8];
      request_second <= word[0];
      request_last   <= work_final & &word;
      request_blank  <= work_blank | (work_gen != slot_gen[work_slot]);
      request_gen    <= work_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= cand_rd_valid;
  end

  always_ff @(posedge clk) begin
    if (cand_rd_valid) begin
      lookup_codes  <= request_codes;
      lookup_second <= request_second;
      lookup_last   <= request_last;
      lookup_blank  <= request_blank;
      lookup_gen    <= request_gen;
      lookup_slot   <= cand_rd_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Labels
  // --------------------------------------------------------------------------

  logic        label_valid;
  logic [7:0]  label_codes;
  logic        label_second;
  logic        label_last;
  logic        label_blank;
  logic        label_gen;
  logic [1:0]  label_slot;
  logic [3:0]  code_low;
  logic [3:0]  code_high;
  logic [6:0]  label_low;
  logic [6:0]  label_high;
  logic [13:0] first_half;
  logic        beat_ready;
  logic        label_done;
  logic        out_blank;
  logic        out_gen;
  logic [1:0]  out_slot;

  // The second word of a PCS beat waits here, with the store's read register
  // holding its data, until the skid register is free.
  assign label_done = ~label_second | beat_ready;

  always_ff @(posedge clk) begin
    if (rst)
      label_valid <= 1'b0;
    else if (lookup_valid)
      label_valid <= 1'b1;
    else if (label_done)
      label_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      label_codes  <= lookup_codes;
      label_second <= lookup_second;
      label_last   <= lookup_last;
      label_blank  <= lookup_blank;
      label_gen    <= lookup_gen;
      label_slot   <= lookup_slot;
    end
  end

  assign code_low   = label_codes[3:0];
  assign code_high  = label_codes[7:4];
  assign label_low  = label_blank ? 7'd0 : {cand_rd_data[3*code_low +: 3], code_low};
  assign label_high = label_blank ? 7'd0 : {cand_rd_data[48 + 3*code_high +: 3], code_high};

  always_ff @(posedge clk) begin
    if (label_valid && !label_second)
      first_half <= {label_high, label_low};
  end

  // --------------------------------------------------------------------------
  // PCS port
  // --------------------------------------------------------------------------

  sdm_store_skid #(
    .WIDTH   (33),
    .GATES   (1),
    .CONTROL (5)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (label_valid & label_second),
    .in_ready  (beat_ready),
    .in_data   ({label_blank, label_gen, label_slot, label_last, label_high, label_low, first_half}),
    .out_valid (pcs_valid),
    .out_ready (pcs_ready),
    .out_data  ({out_blank, out_gen, out_slot, pcs_last, pcs_label})
  );

endmodule
