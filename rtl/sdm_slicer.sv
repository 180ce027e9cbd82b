// ----------------------------------------------------------------------------
// sdm_slicer.sv: modulo slicer of one pair
// ----------------------------------------------------------------------------

module sdm_slicer (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] sample,
  output logic [19:0] folded,
  output logic [11:0] error
);

  // The decision is the centre of the 64 LSB cell that holds the folded
  // sample, so the error is the low six bits less 32, which is bit 5 inverted.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int index = 0; index < 2; index++) begin
        folded[10 * index +: 10] <= sample[12 * index +: 10];
        error[6 * index +: 6]    <= {~sample[12 * index + 5], sample[12 * index +: 5]};
      end
    end
  end

endmodule
