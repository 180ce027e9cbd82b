// ----------------------------------------------------------------------------
// estimator_miter.sv: noise estimator against its mutated copy
// ----------------------------------------------------------------------------

module estimator_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [11:0] error,
  input  logic [3:0]  time_constant
);

  logic        valid [2];
  logic [7:0]  mant [2];
  logic [4:0]  shift [2];
  logic [15:0] estimate [2];

  sdm_noise_est u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .error         (error),
    .time_constant (time_constant),
    .scale_valid   (valid[0]),
    .scale_mant    (mant[0]),
    .scale_shift   (shift[0]),
    .estimate      (estimate[0])
  );

  sdm_noise_est_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .error         (error),
    .time_constant (time_constant),
    .scale_valid   (valid[1]),
    .scale_mant    (mant[1]),
    .scale_shift   (shift[1]),
    .estimate      (estimate[1])
  );

  // Every nonzero metric is a multiple of 256, so a mantissa of 128 or more
  // with a shift of 11 or less (lead position 6 or below) clips every LLR
  // that is not 0, and such scales are interchangeable.
  function automatic logic hidden(logic [7:0] mant_value, logic [4:0] shift_value);
    return mant_value[7] && shift_value <= 5'd11;
  endfunction

  always_comb begin
    assert (valid[0] == valid[1]);
    assert (estimate[0] == estimate[1]);
    assert ((mant[0] == mant[1] && shift[0] == shift[1]) || (hidden(mant[0], shift[0]) && hidden(mant[1], shift[1])));
  end

endmodule
