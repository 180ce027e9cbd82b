// ----------------------------------------------------------------------------
// interleaver_miter.sv: interleaver against its mutated copy
// ----------------------------------------------------------------------------

// The banks are cut out, so each copy reads free values and the LLR data
// of the copies are not compared. The proof script checks that no register
// of the mutated copy that differs reaches that data.
module interleaver_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       wr_valid,
  input  logic [1:0][8:0]  wr_point,
  input  logic [1:0]       wr_buffer,
  input  logic [1:0][1:0]  wr_slot,
  input  logic [1:0][19:0] wr_llr,
  input  logic             dec_llr_ready
);

  logic [1:0]   buffer_free [2];
  logic         frame_sent [2];
  logic [1:0]   frame_sent_slot [2];
  logic         dec_llr_valid [2];
  logic [319:0] dec_llr_data [2];
  logic         dec_llr_last [2];
  logic [1:0]   dec_llr_tag [2];

  sdm_interleaver #(.LANES(2)) u_original (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_point        (wr_point),
    .wr_buffer       (wr_buffer),
    .wr_slot         (wr_slot),
    .wr_llr          (wr_llr),
    .buffer_free     (buffer_free[0]),
    .frame_sent      (frame_sent[0]),
    .frame_sent_slot (frame_sent_slot[0]),
    .dec_llr_valid   (dec_llr_valid[0]),
    .dec_llr_ready   (dec_llr_ready),
    .dec_llr_data    (dec_llr_data[0]),
    .dec_llr_last    (dec_llr_last[0]),
    .dec_llr_tag     (dec_llr_tag[0])
  );

  sdm_interleaver_mutant #(.LANES(2)) u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_point        (wr_point),
    .wr_buffer       (wr_buffer),
    .wr_slot         (wr_slot),
    .wr_llr          (wr_llr),
    .buffer_free     (buffer_free[1]),
    .frame_sent      (frame_sent[1]),
    .frame_sent_slot (frame_sent_slot[1]),
    .dec_llr_valid   (dec_llr_valid[1]),
    .dec_llr_ready   (dec_llr_ready),
    .dec_llr_data    (dec_llr_data[1]),
    .dec_llr_last    (dec_llr_last[1]),
    .dec_llr_tag     (dec_llr_tag[1])
  );

  // The block completes buffers in the order of the slot ring. That is
  // assumed here and not proved on the whole design.
  always_comb begin
    assume (!(u_original.complete && u_original.complete_buffer && u_original.pending[0]) ||
            u_original.complete_slot[1] == u_original.buffer_slot[0][1]);
  end

  always_comb begin
    assert (buffer_free[0] == buffer_free[1]);
    assert (frame_sent[0] == frame_sent[1]);
    assert (frame_sent_slot[0] == frame_sent_slot[1]);
    assert (dec_llr_valid[0] == dec_llr_valid[1]);
    assert (dec_llr_last[0] == dec_llr_last[1]);
    assert (dec_llr_tag[0] == dec_llr_tag[1]);
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  // Slot bit 1 of buffer 0 may differ only while buffer 0 waits for no
  // read, and a tag read from it is kept only with a valid beat.
  always_comb begin
    assert (u_original.buffer_slot[0][1] == u_mutant.buffer_slot[0][1] || !u_original.pending[0]);
    assert (u_original.buffer_slot[0][0] == u_mutant.buffer_slot[0][0]);
    assert (u_original.buffer_slot[1] == u_mutant.buffer_slot[1]);
    assert (!u_original.address_valid || u_original.address_tag == u_mutant.address_tag);
    assert (!u_original.macro_valid || u_original.macro_tag == u_mutant.macro_tag);
    assert (u_original.beat_tag == u_mutant.beat_tag);
  end

  // Everything else of the control is the same in both copies
  always_comb begin
    assert (u_original.lane_valid == u_mutant.lane_valid);
    assert (u_original.lane_final == u_mutant.lane_final);
    assert (u_original.lane_point == u_mutant.lane_point);
    assert (u_original.lane_buffer == u_mutant.lane_buffer);
    assert (u_original.lane_slot == u_mutant.lane_slot);
    assert (u_original.pending == u_mutant.pending);
    assert (u_original.read_buffer == u_mutant.read_buffer);
    assert (u_original.read_beat == u_mutant.read_beat);
    assert (u_original.address_valid == u_mutant.address_valid);
    assert (u_original.address_word == u_mutant.address_word);
    assert (u_original.address_half == u_mutant.address_half);
    assert (u_original.address_last == u_mutant.address_last);
    assert (u_original.address_buffer == u_mutant.address_buffer);
    assert (u_original.macro_valid == u_mutant.macro_valid);
    assert (u_original.macro_half == u_mutant.macro_half);
    assert (u_original.macro_last == u_mutant.macro_last);
    assert (u_original.macro_buffer == u_mutant.macro_buffer);
    assert (u_original.beat_valid == u_mutant.beat_valid);
    assert (u_original.beat_last == u_mutant.beat_last);
    assert (u_original.beat_buffer == u_mutant.beat_buffer);
    assert (u_original.u_skid.out_valid == u_mutant.u_skid.out_valid);
    assert (u_original.u_skid.skid_valid == u_mutant.u_skid.skid_valid);
    assert (u_original.u_skid.g_group[3].out_part[80:77] == u_mutant.u_skid.g_group[3].out_part[80:77]);
    assert (u_original.u_skid.g_group[3].skid_part[80:77] == u_mutant.u_skid.g_group[3].skid_part[80:77]);
  end

endmodule
