// ----------------------------------------------------------------------------
// ring_order.sv: frames complete at the interleaver in ring order
// ----------------------------------------------------------------------------

// Framing, frame control, point FIFO, lanes and interleaver of the block,
// with free values for samples, scales, events and the decoder's ready.
// Release 1.1 adds the slot_owed input of frame control, which is left
// unconnected here and so becomes a free input of the model.
module ring_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         eq_valid,
  input  logic [95:0]  eq_sample,
  input  logic [47:0]  slicer_error,
  input  logic         slip_command,
  input  logic [3:0]   config_clip,
  input  logic [15:0]  config_time_constants,
  input  logic [79:0]  folded,
  input  logic         scale_valid,
  input  logic [31:0]  scale_mant,
  input  logic [19:0]  scale_shift,
  input  logic [3:0]   events,
  input  logic         clear_command,
  input  logic         status_clear,
  input  logic         dec_llr_ready
);

  // ==========================================================================
  // Block
  // ==========================================================================

  logic rst;
  logic port_rst;

  sdm_reset_sync u_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .rst      (rst),
    .port_rst (port_rst),
    .in_reset ()
  );

  logic        sample_valid;
  logic        frame_start;
  logic        beat_framed;
  logic [6:0]  beat_number;
  logic        beat_parity;
  logic [3:0]  frame_clip;

  sdm_input u_input (
    .clk                   (clk),
    .rst                   (rst),
    .port_rst              (port_rst),
    .scan_en               (scan_en),
    .eq_valid              (eq_valid),
    .eq_sample             (eq_sample),
    .err_valid             (),
    .err_data              (),
    .sample_valid          (sample_valid),
    .sample                (),
    .slicer_error          (slicer_error),
    .beat_valid            (),
    .slip_command          (slip_command),
    .config_clip           (config_clip),
    .config_time_constants (config_time_constants),
    .frame_start           (frame_start),
    .beat_framed           (beat_framed),
    .beat_number           (beat_number),
    .beat_parity           (beat_parity),
    .frame_clip            (frame_clip),
    .frame_time_constants  ()
  );

  logic       frame_admitted;
  logic       frame_buffer;
  logic [1:0] frame_slot;
  logic [1:0] buffer_free;

  sdm_frame_ctrl u_frame (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .buffer_free    (buffer_free),
    .frame_claim    (),
    .overrun_event  (overrun_event),
    .lost_event     (lost_event),
    .stale_event    (events[0]),
    .short_event    (events[1]),
    .long_event     (events[2]),
    .expire_event   (events[3]),
    .clear_command  (clear_command),
    .status_clear   (status_clear),
    .status_mask    (),
    .status         (),
    .counters       ()
  );

  logic [1:0]       lane_in_valid;
  logic [1:0]       lane_in_erase;
  logic [1:0][9:0]  lane_in_x;
  logic [1:0][9:0]  lane_in_y;
  logic [1:0][7:0]  lane_in_mant;
  logic [1:0][4:0]  lane_in_shift;
  logic [1:0][3:0]  lane_in_clip;
  logic [1:0][12:0] lane_in_info;
  logic             overrun_event;
  logic             lost_event;

  sdm_point_fifo #(.LANES(2)) u_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_framed    (beat_framed),
    .beat_number    (beat_number),
    .beat_parity    (beat_parity),
    .beat_folded    (folded),
    .frame_clip     (frame_clip),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .scale_valid    (scale_valid),
    .scale_mant     (scale_mant),
    .scale_shift    (scale_shift),
    .lane_valid     (lane_in_valid),
    .lane_erase     (lane_in_erase),
    .lane_x         (lane_in_x),
    .lane_y         (lane_in_y),
    .lane_mant      (lane_in_mant),
    .lane_shift     (lane_in_shift),
    .lane_clip      (lane_in_clip),
    .lane_info      (lane_in_info),
    .overrun_event  (overrun_event),
    .lost_event     (lost_event)
  );

  logic [1:0]       lane_out_valid;
  logic [1:0][19:0] lane_out_llr;
  logic [1:0][12:0] lane_out_info;

  sdm_lane #(.INFO_WIDTH(13)) u_lane_0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (lane_in_valid[0]),
    .in_erase  (lane_in_erase[0]),
    .in_x      (lane_in_x[0]),
    .in_y      (lane_in_y[0]),
    .in_mant   (lane_in_mant[0]),
    .in_shift  (lane_in_shift[0]),
    .in_clip   (lane_in_clip[0]),
    .in_info   (lane_in_info[0]),
    .out_valid (lane_out_valid[0]),
    .out_llr   (lane_out_llr[0]),
    .out_cand  (),
    .out_info  (lane_out_info[0])
  );

  sdm_lane #(.INFO_WIDTH(13)) u_lane_1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (lane_in_valid[1]),
    .in_erase  (lane_in_erase[1]),
    .in_x      (lane_in_x[1]),
    .in_y      (lane_in_y[1]),
    .in_mant   (lane_in_mant[1]),
    .in_shift  (lane_in_shift[1]),
    .in_clip   (lane_in_clip[1]),
    .in_info   (lane_in_info[1]),
    .out_valid (lane_out_valid[1]),
    .out_llr   (lane_out_llr[1]),
    .out_cand  (),
    .out_info  (lane_out_info[1])
  );

  logic [1:0]      store_valid;
  logic [1:0][8:0] store_point;
  logic [1:0]      store_buffer;
  logic [1:0][1:0] store_slot;

  for (genvar lane = 0; lane < 2; lane++) begin : g_store
    assign store_valid[lane] = lane_out_valid[lane] & lane_out_info[lane][12];
    assign store_slot[lane] = lane_out_info[lane][11:10];
    assign store_buffer[lane] = lane_out_info[lane][9];
    assign store_point[lane] = lane_out_info[lane][8:0];
  end

  sdm_interleaver #(.LANES(2)) u_interleaver (
    .clk             (clk),
    .rst             (port_rst),
    .scan_en         (scan_en),
    .wr_valid        (store_valid),
    .wr_point        (store_point),
    .wr_buffer       (store_buffer),
    .wr_slot         (store_slot),
    .wr_llr          (lane_out_llr),
    .buffer_free     (buffer_free),
    .frame_sent      (),
    .frame_sent_slot (),
    .dec_llr_valid   (),
    .dec_llr_ready   (dec_llr_ready),
    .dec_llr_data    (),
    .dec_llr_last    (),
    .dec_llr_tag     ()
  );

  // Scan shift opens every clock gate and rewrites the FIFO's slots, so the
  // order is checked in functional mode only.
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // Claim
  // ==========================================================================

  // The assumption of the interleaver miter: a buffer 1 frame that
  // completes while buffer 0 waits has the slot after buffer 0's.
  always_comb begin
    assert (!(u_interleaver.complete && u_interleaver.complete_buffer && u_interleaver.pending[0]) ||
            u_interleaver.complete_slot[1] == u_interleaver.buffer_slot[0][1]);
  end

  // ==========================================================================
  // Points in flight
  // ==========================================================================

  // Admitted points in flight are listed oldest first, as tokens that each
  // stand for the points of one frame at one place: the interleaver's lane
  // registers, the eight lane stages, the FIFO's lane registers, the FIFO's
  // beats and the beats of the frame still to come. A FIFO slot holds a beat
  // and its trailing erased beats, which can run into the next frame, so it
  // gives one token per frame. A token is final when it holds point 511.
  localparam int TOKENS = 30;
  localparam int INPUT = TOKENS - 1;

  logic [TOKENS-1:0]      token_valid;
  logic [TOKENS-1:0]      token_buffer;
  logic [TOKENS-1:0][1:0] token_slot;
  logic [TOKENS-1:0]      token_final;

  logic [12:0] stage_info [2][8:1];
  logic        stage_valid [2][8:1];

  always_comb begin
    for (int stage = 1; stage <= 8; stage++) begin
      stage_valid[0][stage] = u_lane_0.valid[stage];
      stage_valid[1][stage] = u_lane_1.valid[stage];
    end
    stage_info[0][1] = u_lane_0.info_1;
    stage_info[0][2] = u_lane_0.info_2;
    stage_info[0][3] = u_lane_0.info_3;
    stage_info[0][4] = u_lane_0.info_4;
    stage_info[0][5] = u_lane_0.info_5;
    stage_info[0][6] = u_lane_0.info_6;
    stage_info[0][7] = u_lane_0.info_7;
    stage_info[0][8] = u_lane_0.out_info;
    stage_info[1][1] = u_lane_1.info_1;
    stage_info[1][2] = u_lane_1.info_2;
    stage_info[1][3] = u_lane_1.info_3;
    stage_info[1][4] = u_lane_1.info_4;
    stage_info[1][5] = u_lane_1.info_5;
    stage_info[1][6] = u_lane_1.info_6;
    stage_info[1][7] = u_lane_1.info_7;
    stage_info[1][8] = u_lane_1.out_info;
  end

  // FIFO contents from the head
  logic [1:0] head;
  logic [1:0] last;
  logic [6:0] current_beat;
  logic [3:0] current_frame;
  logic [6:0] trailing;
  logic [7:0] current_end;
  logic [7:0] slot_end [4];
  logic [3:0] next_frame [4];

  always_comb begin
    head = u_fifo.head;
    last = u_fifo.tail - 2'd1;
    current_beat = u_fifo.current_beat;
    current_frame = u_fifo.current_frame;
    trailing = u_fifo.in_trailing ? u_fifo.trail_left : u_fifo.slot_trailing[head];
    current_end = 8'(current_beat) + 8'(trailing);
    for (int slot = 0; slot < 4; slot++) begin
      slot_end[slot] = 8'(u_fifo.slot_beat[slot]) + 8'(u_fifo.slot_trailing[slot]);
      next_frame[slot] = u_fifo.slot_next_frame[slot];
    end
  end

  always_comb begin
    token_valid = '0;
    token_buffer = '0;
    token_slot = '0;
    token_final = '0;

    // Interleaver lane registers
    for (int lane = 0; lane < 2; lane++) begin
      token_valid[lane] = u_interleaver.lane_valid[lane];
      token_buffer[lane] = u_interleaver.lane_buffer[lane];
      token_slot[lane] = u_interleaver.lane_slot[lane];
      token_final[lane] = u_interleaver.lane_final[lane];
    end

    // Lane stages 8 down to 1
    for (int stage = 8; stage >= 1; stage--) begin
      for (int lane = 0; lane < 2; lane++) begin
        token_valid[2 + 2 * (8 - stage) + lane] = stage_valid[lane][stage] & stage_info[lane][stage][12];
        token_slot[2 + 2 * (8 - stage) + lane] = stage_info[lane][stage][11:10];
        token_buffer[2 + 2 * (8 - stage) + lane] = stage_info[lane][stage][9];
        token_final[2 + 2 * (8 - stage) + lane] = &stage_info[lane][stage][8:0];
      end
    end

    // FIFO lane registers
    for (int lane = 0; lane < 2; lane++) begin
      token_valid[18 + lane] = u_fifo.lane_valid[lane] & u_fifo.lane_info[lane][12];
      token_slot[18 + lane] = u_fifo.lane_info[lane][11:10];
      token_buffer[18 + lane] = u_fifo.lane_info[lane][9];
      token_final[18 + lane] = &u_fifo.lane_info[lane][8:0];
    end

    // Beat at the head, then its trailing beats of the same frame and of the next
    token_valid[20] = u_fifo.slot_used[head] & current_frame[3];
    token_slot[20] = current_frame[2:1];
    token_buffer[20] = current_frame[0];
    token_final[20] = current_beat == 7'd127;

    token_valid[21] = u_fifo.slot_used[head] & current_frame[3] & trailing != 7'd0 & current_beat != 7'd127;
    token_slot[21] = current_frame[2:1];
    token_buffer[21] = current_frame[0];
    token_final[21] = current_end >= 8'd127;

    token_valid[22] = u_fifo.slot_used[head] & next_frame[head][3] & current_end >= 8'd128;
    token_slot[22] = next_frame[head][2:1];
    token_buffer[22] = next_frame[head][0];

    // Later slots
    for (int offset = 1; offset < 4; offset++) begin
      token_valid[21 + 2 * offset] = u_fifo.slot_used[head + 2'(offset)] & u_fifo.slot_frame[head + 2'(offset)][3];
      token_slot[21 + 2 * offset] = u_fifo.slot_frame[head + 2'(offset)][2:1];
      token_buffer[21 + 2 * offset] = u_fifo.slot_frame[head + 2'(offset)][0];
      token_final[21 + 2 * offset] = slot_end[head + 2'(offset)] >= 8'd127;

      token_valid[22 + 2 * offset] = u_fifo.slot_used[head + 2'(offset)] & next_frame[head + 2'(offset)][3] &
                                     slot_end[head + 2'(offset)] >= 8'd128;
      token_slot[22 + 2 * offset] = next_frame[head + 2'(offset)][2:1];
      token_buffer[22 + 2 * offset] = next_frame[head + 2'(offset)][0];
    end

    // Beat at the FIFO input and the rest of its frame
    token_valid[INPUT] = frame_admitted & (beat_framed | u_input.beat_count != 7'd0);
    token_slot[INPUT] = frame_slot;
    token_buffer[INPUT] = frame_buffer;
    token_final[INPUT] = 1'b1;
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  logic [1:0] next_slot;
  logic       next_buffer;
  logic [1:0] busy;
  logic [1:0] pending;

  assign next_slot = u_frame.next_slot;
  assign next_buffer = u_frame.next_buffer;
  assign busy = u_frame.buffer_busy;
  assign pending = u_interleaver.pending;

  // Last beats of each buffer on their way out, and the buffer frees
  logic [1:0] leaving;
  logic [1:0] leaving_twice;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      automatic logic [5:0] place;
      place[0] = u_interleaver.address_valid & u_interleaver.address_last & u_interleaver.address_buffer == buffer;
      place[1] = u_interleaver.macro_valid & u_interleaver.macro_last & u_interleaver.macro_buffer == buffer;
      place[2] = u_interleaver.beat_valid & u_interleaver.beat_last & u_interleaver.beat_buffer == buffer;
      place[3] = u_interleaver.u_skid.out_valid & u_interleaver.u_skid.g_group[3].out_part[77] &
                 u_interleaver.u_skid.g_group[3].out_part[80] == buffer;
      place[4] = u_interleaver.u_skid.skid_valid & u_interleaver.u_skid.g_group[3].skid_part[77] &
                 u_interleaver.u_skid.g_group[3].skid_part[80] == buffer;
      place[5] = buffer_free[buffer];
      leaving[buffer] = |place;
      leaving_twice[buffer] = (place & (place - 6'd1)) != 6'd0;
    end
  end

  // Frame control and framing
  always_comb begin
    assert (next_buffer == next_slot[0]);
    assert (!frame_admitted || (frame_buffer == frame_slot[0] && frame_slot == next_slot - 2'd1));
    assert (!beat_framed || u_input.beat_count == beat_number + 7'd1);
  end

  // Buffer completion and read-out
  always_comb begin
    assert (!(u_interleaver.lane_final[0] && u_interleaver.lane_final[1]));
    assert ((u_interleaver.lane_final & ~u_interleaver.lane_valid) == 2'b00);
    for (int buffer = 0; buffer < 2; buffer++) begin
      assert (!pending[buffer] || (busy[buffer] && u_interleaver.buffer_slot[buffer][0] == buffer[0] &&
                                   (next_slot - u_interleaver.buffer_slot[buffer] == 2'd1 ||
                                    next_slot - u_interleaver.buffer_slot[buffer] == 2'd2)));
      assert (!leaving[buffer] || (busy[buffer] && !pending[buffer]));
      assert (!leaving_twice[buffer]);
    end
  end

  // Lane 1 carries the point after lane 0's
  always_comb begin
    for (int stage = 1; stage <= 8; stage++) begin
      assert (!stage_valid[1][stage] ||
              (stage_valid[0][stage] && stage_info[1][stage][1:0] == stage_info[0][stage][1:0] + 2'd1));
    end
    assert (!u_fifo.lane_valid[1] ||
            (u_fifo.lane_valid[0] && u_fifo.lane_info[1][1:0] == u_fifo.lane_info[0][1:0] + 2'd1));
  end

  // FIFO slots are used from the head on, and the newest slot continues
  // into the beat at the input until a beat is lost.
  logic [1:0] count;
  logic       full;

  always_comb begin
    count = u_fifo.tail - head;
    full = u_fifo.tail == head && u_fifo.slot_used[head];
    for (int offset = 0; offset < 4; offset++) begin
      assert (u_fifo.slot_used[head + 2'(offset)] == (full || 2'(offset) < count));
    end
    assert (!u_fifo.in_trailing || u_fifo.slot_used[head]);
    if (full && u_fifo.slot_trailing[last] != 7'd127) begin
      assert (u_input.beat_count == 7'(slot_end[last] + 8'd1 + 8'(beat_framed)));
      if (slot_end[last][6:0] != 7'd127) begin
        assert ({frame_admitted, frame_slot, frame_buffer} ==
                (slot_end[last] >= 8'd128 ? next_frame[last] : u_fifo.slot_frame[last]));
      end
    end
  end

  // Every token belongs to the frame of a busy buffer, the older frame of
  // the two when its buffer is next in the ring.
  always_comb begin
    for (int token = 0; token < TOKENS; token++) begin
      if (token_valid[token]) begin
        assert (token_slot[token][0] == token_buffer[token]);
        assert (next_slot - token_slot[token] == 2'd1 || next_slot - token_slot[token] == 2'd2);
        assert (busy[token_buffer[token]]);
        assert (!pending[token_buffer[token]]);
        assert (!leaving[token_buffer[token]]);
        assert (!pending[~token_buffer[token]] || next_buffer == ~token_buffer[token]);
      end
    end
  end

  // Order: a frame's points come after the older frame's, and none after
  // its own point 511.
  always_comb begin
    for (int older = 0; older < TOKENS; older++) begin
      for (int younger = older + 1; younger < TOKENS; younger++) begin
        if (token_valid[older] && token_valid[younger]) begin
          assert (token_buffer[older] == token_buffer[younger] || next_buffer == token_buffer[older]);
          assert (!token_final[older] || token_buffer[older] != token_buffer[younger]);
        end
      end
    end
  end

endmodule
