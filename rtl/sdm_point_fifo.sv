// ----------------------------------------------------------------------------
// sdm_point_fifo.sv: four-beat point FIFO and lane dispatch
// ----------------------------------------------------------------------------

module sdm_point_fifo #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   beat_framed,
  input  logic [6:0]             beat_number,
  input  logic                   beat_parity,
  input  logic [79:0]            beat_folded,
  input  logic [3:0]             frame_clip,
  input  logic                   frame_admitted,
  input  logic                   frame_buffer,
  input  logic [1:0]             frame_slot,

  input  logic                   scale_valid,
  input  logic [31:0]            scale_mant,
  input  logic [19:0]            scale_shift,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_erase,
  output logic [LANES-1:0][9:0]  lane_x,
  output logic [LANES-1:0][9:0]  lane_y,
  output logic [LANES-1:0][7:0]  lane_mant,
  output logic [LANES-1:0][4:0]  lane_shift,
  output logic [LANES-1:0][3:0]  lane_clip,
  output logic [LANES-1:0][12:0] lane_info,

  output logic                   overrun_event,
  output logic                   lost_event
);

  // Frame fields are {admitted, slot, buffer}, and lane info appends the
  // point number to them.
  localparam int SLOTS = 4;
  localparam logic [6:0] LAST_BEAT = 7'd127;
  localparam logic [6:0] MAX_TRAILING = 7'd127;

  // --------------------------------------------------------------------------
  // Slot storage
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]       slot_used;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0][6:0]  slot_trailing;
  logic [SLOTS-1:0][3:0]  slot_next_frame;
  logic [SLOTS-1:0][79:0] slot_folded;
  logic [SLOTS-1:0][31:0] slot_mant;
  logic [SLOTS-1:0][19:0] slot_shift;
  logic [SLOTS-1:0][3:0]  slot_clip;
  logic [SLOTS-1:0][6:0]  slot_beat;
  logic [SLOTS-1:0]       slot_parity;
  logic [SLOTS-1:0][3:0]  slot_frame;

  logic [1:0]      head;
  logic [1:0]      tail;
  logic [1:0]      last;
  logic            full;
  logic            allocate;
  logic            append;
  logic            lose;
  logic [2:0]      allocate_delay;
  logic [2:0][1:0] allocate_slot_delay;
  logic            scale_write;
  logic [1:0]      scale_slot;

  assign full = &slot_used;
  assign last = tail - 2'd1;
  assign allocate = beat_framed & ~full;

  // A beat that finds all four slots taken becomes an erased beat queued
  // behind the newest slot, or is lost once that queue holds 127.
  assign append = beat_framed & full & (slot_trailing[last] != MAX_TRAILING);
  assign lose = beat_framed & full & (slot_trailing[last] == MAX_TRAILING);

  assign overrun_event = append;
  assign lost_event = lose;

  // The scale trails the folded samples by exactly three cycles.
  assign scale_write = allocate_delay[2];
  assign scale_slot = allocate_slot_delay[2];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        beat_gated_clk;
    logic        scale_gated_clk;
    logic [79:0] folded;
    logic [31:0] mant;
    logic [19:0] shift;
    logic [3:0]  clip;
    logic [6:0]  number;
    logic        parity;
    logic [3:0]  frame;

    sdm_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((allocate & (tail == 2'(slot))) | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_gated_clk)
    );

    always_ff @(posedge beat_gated_clk) begin
      folded <= beat_folded;
      clip <= frame_clip;
      number <= beat_number;
      parity <= beat_parity;
      frame <= {frame_admitted, frame_slot, frame_buffer};
    end

    sdm_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      ((scale_write & (scale_slot == 2'(slot))) | rst),
      .test_enable (scan_en),
      .gated_clk   (scale_gated_clk)
    );

    always_ff @(posedge scale_gated_clk) begin
      mant <= scale_mant;
      shift <= scale_shift;
    end

    assign slot_folded[slot] = folded;
    assign slot_mant[slot] = mant;
    assign slot_shift[slot] = shift;
    assign slot_clip[slot] = clip;
    assign slot_beat[slot] = number;
    assign slot_parity[slot] = parity;
    assign slot_frame[slot] = frame;
  end

  // --------------------------------------------------------------------------
  // Current and next beat
  // --------------------------------------------------------------------------

  logic       in_trailing;
  logic [6:0] trail_left;
  logic [6:0] trail_beat;
  logic       trail_parity;
  logic [3:0] trail_frame;
  logic [1:0] offset;

  logic       current_ready;
  logic [6:0] current_beat;
  logic       current_parity;
  logic [3:0] current_frame;
  logic       current_last;
  logic       more_trailing;
  logic [1:0] next_slot;
  logic       next_known;
  logic       next_ready;
  logic       next_same_frame;
  logic [6:0] next_beat;
  logic       next_parity;
  logic [3:0] next_frame;

  // Erased beats queued behind a slot follow it in consecutive beats. They
  // can cross one frame boundary, where the next frame's fields apply.
  assign current_ready = slot_used[head] & (in_trailing | slot_ready[head]);
  assign current_beat = in_trailing ? trail_beat : slot_beat[head];
  assign current_parity = in_trailing ? trail_parity : slot_parity[head];
  assign current_frame = in_trailing ? trail_frame : slot_frame[head];
  assign current_last = current_beat == LAST_BEAT;
  assign more_trailing = in_trailing ? (trail_left != 7'd0) : (slot_trailing[head] != 7'd0);

  assign next_slot = head + 2'd1;
  assign next_known = more_trailing | slot_used[next_slot];
  assign next_ready = more_trailing | (slot_used[next_slot] & slot_ready[next_slot]);
  assign next_same_frame = ~current_last & (more_trailing | (slot_parity[next_slot] == current_parity));
  assign next_beat = more_trailing ? current_beat + 7'd1 : slot_beat[next_slot];
  assign next_parity = more_trailing ? current_parity ^ current_last : slot_parity[next_slot];
  assign next_frame = more_trailing ? (current_last ? slot_next_frame[head] : current_frame) : slot_frame[next_slot];

  // --------------------------------------------------------------------------
  // Group size
  // --------------------------------------------------------------------------

  logic [2:0] left;
  logic [2:0] take;
  logic       consumed;
  logic [2:0] offset_sum;

  // A group waits until it is whole and is cut short only at a frame's end.
  // Point q then reaches lane q mod LANES, unless a beat of its frame was lost.
  assign left = 3'd4 - {1'b0, offset};

  always_comb begin
    if (!current_ready) begin
      take = 3'd0;
    end else if (left >= 3'(LANES)) begin
      take = 3'(LANES);
    end else if (next_ready && next_same_frame) begin
      take = 3'(LANES);
    end else if (current_last || (next_known && !next_same_frame)) begin
      take = left;
    end else begin
      take = 3'd0;
    end
  end

  assign offset_sum = {1'b0, offset} + take;
  assign consumed = offset_sum[2];

  // --------------------------------------------------------------------------
  // Slot and dispatch state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_ready <= '0;
      slot_trailing <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      allocate_delay <= '0;
      allocate_slot_delay <= '0;
      in_trailing <= 1'b0;
      trail_left <= 7'd0;
      trail_beat <= 7'd0;
      trail_parity <= 1'b0;
      trail_frame <= 4'd0;
      offset <= 2'd0;
    end else begin
      allocate_delay <= {allocate_delay[1:0], allocate};
      allocate_slot_delay <= {allocate_slot_delay[1:0], tail};

      // Write side
      if (allocate) begin
        slot_used[tail] <= 1'b1;
        slot_ready[tail] <= 1'b0;
        slot_trailing[tail] <= 7'd0;
        tail <= tail + 2'd1;
      end
      if (append) begin
        slot_trailing[last] <= slot_trailing[last] + 7'd1;
        if (beat_number == 7'd0) begin
          slot_next_frame[last] <= {frame_admitted, frame_slot, frame_buffer};
        end
      end
      if (scale_write) begin
        slot_ready[scale_slot] <= 1'b1;
      end

      // Read side
      if (take != 3'd0) begin
        offset <= offset_sum[1:0];
      end
      if (consumed) begin
        if (more_trailing) begin
          in_trailing <= 1'b1;
          trail_left <= (in_trailing ? trail_left : slot_trailing[head]) - 7'd1;
          trail_beat <= next_beat;
          trail_parity <= next_parity;
          trail_frame <= next_frame;
        end else begin
          in_trailing <= 1'b0;
          slot_used[head] <= 1'b0;
          head <= head + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  logic lane_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= 3'(lane) < take;
      end
    end
  end

  sdm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((take != 3'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_gated_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]  position;
    logic        from_next;
    logic [1:0]  pair;
    logic [1:0]  source;
    logic [6:0]  number;
    logic [3:0]  frame;
    logic        erase;
    logic [9:0]  x;
    logic [9:0]  y;
    logic [7:0]  mant;
    logic [4:0]  shift;
    logic [3:0]  clip;
    logic [12:0] info;

    assign position = {1'b0, offset} + 3'(lane);
    assign from_next = position[2];
    assign pair = position[1:0];
    assign source = (from_next && !more_trailing) ? next_slot : head;
    assign number = from_next ? next_beat : current_beat;
    assign frame = from_next ? next_frame : current_frame;

    always_ff @(posedge lane_gated_clk) begin
      erase <= from_next ? more_trailing : in_trailing;
      x <= slot_folded[source][20 * pair +: 10];
      y <= slot_folded[source][20 * pair + 10 +: 10];
      mant <= slot_mant[source][8 * pair +: 8];
      shift <= slot_shift[source][5 * pair +: 5];
      clip <= slot_clip[source];
      info <= {frame, number, pair};
    end

    assign lane_erase[lane] = erase;
    assign lane_x[lane] = x;
    assign lane_y[lane] = y;
    assign lane_mant[lane] = mant;
    assign lane_shift[lane] = shift;
    assign lane_clip[lane] = clip;
    assign lane_info[lane] = info;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The check starts after the first reset, because registers can power up
  // at any value. The flag takes its start value from its declaration, which
  // a random start leaves alone, and synthesis removes it because only the
  // assertion reads it. It stands in the antecedent, since disable iff reads
  // values after the edge and would let the power-up values through.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  assert property (@(posedge clk) disable iff (rst) reset_seen && scale_write |-> scale_valid);

endmodule
