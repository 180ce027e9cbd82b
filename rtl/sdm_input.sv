// ----------------------------------------------------------------------------
// sdm_input.sv: equalizer input, framing and slicer error output
// ----------------------------------------------------------------------------

module sdm_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic        eq_valid,
  input  logic [95:0] eq_sample,
  output logic        err_valid,
  output logic [47:0] err_data,

  output logic        sample_valid,
  output logic [95:0] sample,
  input  logic [47:0] slicer_error,
  output logic        beat_valid,

  input  logic        slip_command,
  input  logic [3:0]  config_clip,
  input  logic [15:0] config_time_constants,

  output logic        frame_start,
  output logic        beat_framed,
  output logic [6:0]  beat_number,
  output logic        beat_parity,
  output logic [3:0]  frame_clip,
  output logic [15:0] frame_time_constants
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic sample_gated_clk;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= eq_valid;
    end
  end

  sdm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (eq_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_gated_clk)
  );

  always_ff @(posedge sample_gated_clk) begin
    sample <= eq_sample;
  end

  // --------------------------------------------------------------------------
  // Slicer error output
  // --------------------------------------------------------------------------

  logic error_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= beat_valid;
    end
  end

  sdm_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (error_gated_clk)
  );

  always_ff @(posedge error_gated_clk) begin
    err_data <= slicer_error;
  end

  // --------------------------------------------------------------------------
  // Slip and framing
  // --------------------------------------------------------------------------

  logic [3:0] slips_pending;
  logic       slip_now;
  logic       framed;
  logic       slip_taken;
  logic [6:0] beat_count;

  // A slip that reaches the core in the cycle of a beat applies to that beat.
  assign slip_now = (slips_pending != 4'd0) | slip_command;
  assign framed = sample_valid & ~slip_now;
  assign slip_taken = sample_valid & slip_now;
  assign frame_start = framed & (beat_count == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slips_pending <= 4'd0;
      beat_count <= 7'd0;
      beat_parity <= 1'b0;
      beat_framed <= 1'b0;
      beat_number <= 7'd0;
    end else begin
      if (slip_command && !slip_taken && slips_pending != 4'hF) begin
        slips_pending <= slips_pending + 4'd1;
      end else if (slip_taken && !slip_command) begin
        slips_pending <= slips_pending - 4'd1;
      end
      beat_framed <= framed;
      if (framed) begin
        beat_number <= beat_count;
        beat_count <= beat_count + 7'd1;
      end
      if (frame_start) begin
        beat_parity <= ~beat_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-frame configuration
  // --------------------------------------------------------------------------

  logic [3:0]  config_clip_sampled;
  logic [15:0] config_time_constants_sampled;
  logic        frame_gated_clk;

  // The copy holds the configuration as it stood at the input register's
  // edge, because the first beat is only recognized one cycle later.
  always_ff @(posedge clk) begin
    config_clip_sampled <= config_clip;
    config_time_constants_sampled <= config_time_constants;
  end

  // Every beat between frames loads them, so a beat slipped there updates
  // the estimators with the configuration at its own edge.
  sdm_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((sample_valid & (beat_count == 7'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    frame_clip <= config_clip_sampled;
    frame_time_constants <= config_time_constants_sampled;
  end

endmodule
