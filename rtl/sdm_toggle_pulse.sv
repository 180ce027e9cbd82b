// ----------------------------------------------------------------------------
// sdm_toggle_pulse.sv: command toggles to single-cycle pulses
// ----------------------------------------------------------------------------

module sdm_toggle_pulse #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] pulse
);

  logic [WIDTH-1:0] seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
    end else begin
      seen <= toggle;
    end
  end

  // The toggles flip only on aclk edges, so each flip shows here for
  // exactly one clk cycle whichever aclk phase it came in.
  assign pulse = toggle ^ seen;

endmodule
