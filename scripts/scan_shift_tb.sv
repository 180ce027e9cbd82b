// ----------------------------------------------------------------------------
// scan_shift_tb.sv: shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0;
  localparam int  FILL   = 4 * ((LONGEST + 3) / 4);
  localparam int  CYCLES = LONGEST + FILL + 16 + 5 * CHAINS;
  localparam int  SHOWN  = 4;

  logic              clk      = 1'b0;
  logic              aclk     = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  int checked [CHAINS];
  int errors  [CHAINS];

  sdm dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .eq_valid      (1'b0),
    .eq_sample     (96'd0),
    .err_valid     (),
    .err_data      (),
    .dec_llr_valid (),
    .dec_llr_ready (1'b0),
    .dec_llr_data  (),
    .dec_llr_last  (),
    .dec_llr_tag   (),
    .dec_bit_valid (1'b0),
    .dec_bit_ready (),
    .dec_bit_data  (64'd0),
    .dec_bit_last  (1'b0),
    .dec_bit_tag   (2'd0),
    .pcs_valid     (),
    .pcs_ready     (1'b0),
    .pcs_label     (),
    .pcs_last      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 0011 repeated over the longest chain, then a single one. The phase and
  // the position of the one differ by chain, so that crossed chains show.
  function automatic logic pattern(int chain, int index);
    if (index < FILL)
      return 1'((index + chain) >> 1);
    return index == FILL + 8 + 5 * chain;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks rise together, as in shift mode. scan_out is sampled a
  // quarter period after the edge and scan_in changes on the falling edge.
  initial begin
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_count - 1);
      #(PERIOD / 2);
      clk  = 1'b1;
      aclk = 1'b1;
      #(PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (edge_count < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors[chain] < SHOWN)
              $error("chain %0d: scan_out known after %0d of %0d edges", chain, edge_count, LENGTH[chain]);
            errors[chain]++;
          end
        end else begin
          expected = pattern(chain, edge_count - LENGTH[chain]) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN)
              $error("chain %0d: scan_out %b after %0d edges, %b expected", chain, scan_out[chain], edge_count, expected);
            errors[chain]++;
          end
        end
      end

      #(PERIOD / 4);
      clk  = 1'b0;
      aclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift chain %0d length %0d checked %0d errors %0d", chain, LENGTH[chain], checked[chain], errors[chain]);
    $display("scan_shift end");
    $finish;
  end

endmodule
