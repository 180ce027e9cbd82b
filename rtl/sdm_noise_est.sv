// ----------------------------------------------------------------------------
// sdm_noise_est.sv: slicer noise estimator and LLR scale
// ----------------------------------------------------------------------------

module sdm_noise_est (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [11:0] error,
  input  logic [3:0]  time_constant,
  output logic        scale_valid,
  output logic [7:0]  scale_mant,
  output logic [4:0]  scale_shift,
  output logic [15:0] estimate
);

  localparam logic [23:0] ACCUMULATOR_RESET = 24'h80_0000;

  // round(2048 / (8.5 + u))
  localparam logic [7:0] RECIP [8] = '{8'd241, 8'd216, 8'd195, 8'd178, 8'd164, 8'd152, 8'd141, 8'd132};

  // ==========================================================================
  // Valid pipeline and stage clocks
  // ==========================================================================

  logic [3:0] valid;
  logic [3:1] stage_clk;

  assign valid[0] = beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[3:1] <= '0;
    end else begin
      valid[3:1] <= valid[2:0];
    end
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : g_stage
    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Stage 1: error power
  // ==========================================================================

  logic signed [5:0] error_first;
  logic signed [5:0] error_second;
  logic [11:0]       power;
  logic [3:0]        power_constant;

  assign error_first  = error[5:0];
  assign error_second = error[11:6];

  always_ff @(posedge stage_clk[1]) begin
    power          <= 12'(error_first * error_first) + 12'(error_second * error_second);
    power_constant <= time_constant;
  end

  // ==========================================================================
  // Stage 2: running mean and leading one
  // ==========================================================================

  logic [23:0]        accumulator;
  logic signed [24:0] deviation;
  logic signed [24:0] step;
  logic [23:0]        accumulator_next;

  // The step is the floor of the deviation over 2^k. The result always lies
  // between the old mean and the new power, so 24 bits hold it.
  assign deviation        = $signed({1'b0, power, 12'd0}) - $signed({1'b0, accumulator});
  assign step             = deviation >>> power_constant;
  assign accumulator_next = 24'($signed({1'b0, accumulator}) + step);

  assign estimate = accumulator[23:8];

  // Leading one of the estimate, and the three bits below it. An estimate
  // of 0 gives the same scale as 1.
  logic [3:0]  lead_position;
  logic [18:0] estimate_extended;
  logic [2:0]  lead_fraction;

  always_comb begin
    lead_position = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (estimate[position]) begin
        lead_position = 4'(position);
      end
    end
  end

  assign estimate_extended = {estimate, 3'b000};
  assign lead_fraction     = estimate_extended[5'(lead_position) +: 3];

  logic [3:0] scale_position;
  logic [2:0] scale_fraction;

  // The scale of a beat comes from the mean before the beat's own update
  always_ff @(posedge stage_clk[2]) begin
    if (rst) begin
      accumulator <= ACCUMULATOR_RESET;
    end else begin
      accumulator <= accumulator_next;
    end
    scale_position <= lead_position;
    scale_fraction <= lead_fraction;
  end

  // ==========================================================================
  // Stage 3: reciprocal table
  // ==========================================================================

  always_ff @(posedge stage_clk[3]) begin
    scale_mant  <= RECIP[scale_fraction];
    scale_shift <= 5'(scale_position) + 5'd5;
  end

  assign scale_valid = valid[3];

endmodule
