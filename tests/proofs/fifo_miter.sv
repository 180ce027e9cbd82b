// ----------------------------------------------------------------------------
// fifo_miter.sv: two point FIFOs whose scales differ only where it is hidden
// ----------------------------------------------------------------------------

module fifo_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_framed,
  input  logic [6:0]  beat_number,
  input  logic        beat_parity,
  input  logic [79:0] beat_folded,
  input  logic [3:0]  frame_clip,
  input  logic        frame_admitted,
  input  logic        frame_buffer,
  input  logic [1:0]  frame_slot,
  input  logic        scale_valid,
  input  logic [31:0] scale_mant [2],
  input  logic [19:0] scale_shift [2]
);

  logic [1:0]        lane_valid [2];
  logic [1:0]        lane_erase [2];
  logic [1:0][9:0]   lane_x [2];
  logic [1:0][9:0]   lane_y [2];
  logic [1:0][7:0]   lane_mant [2];
  logic [1:0][4:0]   lane_shift [2];
  logic [1:0][3:0]   lane_clip [2];
  logic [1:0][12:0]  lane_info [2];
  logic              overrun_event [2];
  logic              lost_event [2];

  sdm_point_fifo #(.LANES(2)) u_original (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_framed    (beat_framed),
    .beat_number    (beat_number),
    .beat_parity    (beat_parity),
    .beat_folded    (beat_folded),
    .frame_clip     (frame_clip),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .scale_valid    (scale_valid),
    .scale_mant     (scale_mant[0]),
    .scale_shift    (scale_shift[0]),
    .lane_valid     (lane_valid[0]),
    .lane_erase     (lane_erase[0]),
    .lane_x         (lane_x[0]),
    .lane_y         (lane_y[0]),
    .lane_mant      (lane_mant[0]),
    .lane_shift     (lane_shift[0]),
    .lane_clip      (lane_clip[0]),
    .lane_info      (lane_info[0]),
    .overrun_event  (overrun_event[0]),
    .lost_event     (lost_event[0])
  );

  // An unchanged copy, or a mutated one to show that the proof can fail
  sdm_point_fifo_mutant #(.LANES(2)) u_other (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_framed    (beat_framed),
    .beat_number    (beat_number),
    .beat_parity    (beat_parity),
    .beat_folded    (beat_folded),
    .frame_clip     (frame_clip),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .scale_valid    (scale_valid),
    .scale_mant     (scale_mant[1]),
    .scale_shift    (scale_shift[1]),
    .lane_valid     (lane_valid[1]),
    .lane_erase     (lane_erase[1]),
    .lane_x         (lane_x[1]),
    .lane_y         (lane_y[1]),
    .lane_mant      (lane_mant[1]),
    .lane_shift     (lane_shift[1]),
    .lane_clip      (lane_clip[1]),
    .lane_info      (lane_info[1]),
    .overrun_event  (overrun_event[1]),
    .lost_event     (lost_event[1])
  );

  function automatic logic related(logic [7:0] mant_a, logic [4:0] shift_a, logic [7:0] mant_b, logic [4:0] shift_b);
    return (mant_a == mant_b && shift_a == shift_b) ||
           (mant_a[7] && shift_a <= 5'd11 && mant_b[7] && shift_b <= 5'd11);
  endfunction

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      assume (related(scale_mant[0][8*pair +: 8], scale_shift[0][5*pair +: 5],
                      scale_mant[1][8*pair +: 8], scale_shift[1][5*pair +: 5]));
    end
    for (int lane = 0; lane < 2; lane++) begin
      assert (related(lane_mant[0][lane], lane_shift[0][lane], lane_mant[1][lane], lane_shift[1][lane]));
    end
    assert (lane_valid[0] == lane_valid[1]);
    assert (lane_erase[0] == lane_erase[1]);
    assert (lane_x[0] == lane_x[1]);
    assert (lane_y[0] == lane_y[1]);
    assert (lane_clip[0] == lane_clip[1]);
    assert (lane_info[0] == lane_info[1]);
    assert (overrun_event[0] == overrun_event[1]);
    assert (lost_event[0] == lost_event[1]);
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  // Control and points are the same in both copies, and each entry holds
  // related scales.
  always_comb begin
    assert (u_original.slot_used == u_other.slot_used);
    assert (u_original.slot_ready == u_other.slot_ready);
    assert (u_original.slot_trailing == u_other.slot_trailing);
    assert (u_original.slot_next_frame == u_other.slot_next_frame);
    assert (u_original.slot_folded == u_other.slot_folded);
    assert (u_original.slot_clip == u_other.slot_clip);
    assert (u_original.slot_beat == u_other.slot_beat);
    assert (u_original.slot_parity == u_other.slot_parity);
    assert (u_original.slot_frame == u_other.slot_frame);
    assert (u_original.head == u_other.head);
    assert (u_original.tail == u_other.tail);
    assert (u_original.allocate_delay == u_other.allocate_delay);
    assert (u_original.allocate_slot_delay == u_other.allocate_slot_delay);
    assert (u_original.in_trailing == u_other.in_trailing);
    assert (u_original.trail_left == u_other.trail_left);
    assert (u_original.trail_beat == u_other.trail_beat);
    assert (u_original.trail_parity == u_other.trail_parity);
    assert (u_original.trail_frame == u_other.trail_frame);
    assert (u_original.offset == u_other.offset);
    for (int slot = 0; slot < 4; slot++) begin
      for (int pair = 0; pair < 4; pair++) begin
        assert (related(u_original.slot_mant[slot][8*pair +: 8], u_original.slot_shift[slot][5*pair +: 5],
                        u_other.slot_mant[slot][8*pair +: 8], u_other.slot_shift[slot][5*pair +: 5]));
      end
    end
  end

endmodule
