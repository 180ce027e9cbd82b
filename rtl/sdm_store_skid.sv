// ----------------------------------------------------------------------------
// sdm_store_skid.sv: port output register with one skid register
// ----------------------------------------------------------------------------

module sdm_store_skid #(
  parameter int WIDTH   = 8,
  parameter int GATES   = 1,
  parameter int CONTROL = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUP = WIDTH / GATES;

  // The top CONTROL bits (last, tag) are cleared by the reset, so that no
  // control output is unknown after it; data bits load freely.
  localparam logic [WIDTH-1:0] KEEP = {WIDTH{1'b1}} >> CONTROL;

  logic             skid_valid;
  logic             out_load;
  logic             out_enable;
  logic             skid_load;

  // Upstream sees only the registered skid state
  assign in_ready = ~skid_valid;

  // Load enables straight from the ready input
  assign out_load   = out_ready | ~out_valid;
  assign out_enable = out_load & (skid_valid | in_valid);
  assign skid_load  = ~out_load & ~skid_valid & in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // Gated data registers
  for (genvar group = 0; group < GATES; group++) begin : g_group
    logic             out_clk;
    logic             skid_clk;
    logic [GROUP-1:0] out_part;
    logic [GROUP-1:0] skid_part;

    sdm_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (rst | out_enable),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    sdm_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (rst | skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      if (rst)
        out_part <= in_data[group*GROUP +: GROUP] & KEEP[group*GROUP +: GROUP];
      else if (skid_valid)
        out_part <= skid_part;
      else
        out_part <= in_data[group*GROUP +: GROUP];
    end

    always_ff @(posedge skid_clk) begin
      skid_part <= in_data[group*GROUP +: GROUP];
    end

    assign out_data[group*GROUP +: GROUP] = out_part;
  end

endmodule
