// ----------------------------------------------------------------------------
// lane_scale.sv: a hidden scale gives the same LLR as any other
// ----------------------------------------------------------------------------

`ifndef HIDDEN_SHIFT
`define HIDDEN_SHIFT 11
`endif

// Stages 6 to 8 of the lane with two scales and one metric. The functions
// are those of the lane, taken from its source by the proof script.
module lane_scale (
  input  logic signed [18:0] metric,
  input  logic [7:0]         mant [2],
  input  logic [4:0]         shift [2],
  input  logic [3:0]         level
);

`include "lane_functions.svh"

  function automatic logic [4:0] llr_of(logic [7:0] mant_value, logic [4:0] shift_value);
    logic [3:0]         negative;
    logic [3:0]         single;
    logic [3:0]         double;
    logic signed [26:0] product;
    for (int digit = 0; digit < 4; digit++) begin
      {negative[digit], double[digit], single[digit]} = booth_digit(booth_triple(mant_value, digit));
    end
    product = booth_product(metric, negative, single, double, mant_value[7]);
    return clip(product >>> shift_value, level);
  endfunction

  function automatic logic hidden(logic [7:0] mant_value, logic [4:0] shift_value);
    return mant_value[7] && shift_value <= 5'd`HIDDEN_SHIFT;
  endfunction

  always_comb begin
    if (metric[7:0] == 8'd0 && hidden(mant[0], shift[0]) && hidden(mant[1], shift[1])) begin
      assert (llr_of(mant[0], shift[0]) == llr_of(mant[1], shift[1]));
    end
  end

endmodule
