// ----------------------------------------------------------------------------
// sdm_reset_sync.sv: two-stage reset synchronizer
// ----------------------------------------------------------------------------

module sdm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst,
  output logic port_rst,
  output logic in_reset
);

  logic s1;
  logic s2;

  always_ff @(posedge clk) begin
    s1 <= ~reset_n;
    s2 <= s1;
  end

  assign rst = s2;

  // Handshake registers take the pin as well, so that they drop at the
  // first edge that samples the reset rather than two edges later.
  assign port_rst = ~reset_n | s1 | s2;

  assign in_reset = s1 | s2;

endmodule
