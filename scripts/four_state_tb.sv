// ----------------------------------------------------------------------------
// four_state_tb.sv: control outputs after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 64;
  localparam int  WAIT_LIMIT   = 64;
  localparam int  SHOWN        = 4;
  localparam int  WATCHED      = 22;

  logic clk  = 1'b0;
  logic aclk = 1'b0;
  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  logic        awvalid = 1'b0;
  logic [7:0]  awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic        arvalid = 1'b0;
  logic [7:0]  araddr  = '0;

  wire        err_valid;
  wire        dec_llr_valid;
  wire        dec_llr_last;
  wire        dec_bit_ready;
  wire        pcs_valid;
  wire        pcs_last;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [7:0]  scan_out;

  sdm dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .eq_valid      (1'b0),
    .eq_sample     (96'd0),
    .err_valid     (err_valid),
    .err_data      (),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_ready (1'b1),
    .dec_llr_data  (),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_tag   (),
    .dec_bit_valid (1'b0),
    .dec_bit_ready (dec_bit_ready),
    .dec_bit_data  (64'd0),
    .dec_bit_last  (1'b0),
    .dec_bit_tag   (2'd0),
    .pcs_valid     (pcs_valid),
    .pcs_ready     (1'b1),
    .pcs_label     (),
    .pcs_last      (pcs_last),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles at every rising edge of clk, so that its rising edges fall
  // on every second one.
  initial forever begin
    #(CLK_PERIOD / 2);
    clk  = 1'b1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2);
    clk  = 1'b0;
  end

  // ==========================================================================
  // Watched outputs
  // ==========================================================================

  string names [WATCHED] = '{
    "err_valid", "dec_llr_valid", "dec_llr_last", "dec_bit_ready", "pcs_valid", "pcs_last",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
    "s_axi_bresp", "s_axi_rresp", "s_axi_rdata"
  };

  // A response counts only while its valid is high; a valid that is X is
  // counted on its own line.
  wire [WATCHED-1:0] watched = {
    (s_axi_rvalid === 1'b1) ? ^s_axi_rdata : 1'b0,
    (s_axi_rvalid === 1'b1) ? ^s_axi_rresp : 1'b0,
    (s_axi_bvalid === 1'b1) ? ^s_axi_bresp : 1'b0,
    scan_out,
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    pcs_last, pcs_valid, dec_bit_ready, dec_llr_last, dec_llr_valid, err_valid
  };

  // Valid and ready outputs drop at the first edge that samples a reset, so
  // they are watched from the second edge on. The rest are watched from the
  // release of the resets.
  localparam logic [WATCHED-1:0] HANDSHAKE = 22'b000_00000000_11111011011;

  int  unknown [WATCHED];
  int  checked  = 0;
  int  errors   = 0;
  bit  in_reset = 1'b1;
  bit  watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < WATCHED; index++) begin
        if ((HANDSHAKE[index] || !in_reset) && $isunknown(watched[index])) begin
          if (unknown[index] < SHOWN)
            $error("%s is X or Z in cycle %0d from reset", names[index], checked + 1);
          unknown[index]++;
        end
      end
      checked++;
    end
  end

  // ==========================================================================
  // AXI accesses
  // ==========================================================================

  // Every input changes and every output is sampled on the falling edge of
  // aclk, away from the rising edge at which a transfer takes place.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge aclk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    for (int cycle = 0; cycle < WAIT_LIMIT && (awvalid || wvalid); cycle++) begin
      bit address_taken = s_axi_awready === 1'b1;
      bit data_taken    = s_axi_wready === 1'b1;
      @(negedge aclk);
      awvalid &= !address_taken;
      wvalid  &= !data_taken;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      if (s_axi_bvalid === 1'b1) begin
        $display("four_state write %02h response %b", address, s_axi_bresp);
        if (s_axi_bresp !== 2'b00)
          errors++;
        return;
      end
      @(negedge aclk);
    end
    $error("no write response for %02h", address);
    errors++;
  endtask

  task automatic axi_read(input logic [7:0] address, input logic [31:0] expected);
    @(negedge aclk);
    arvalid = 1'b1;
    araddr  = address;
    for (int cycle = 0; cycle < WAIT_LIMIT && arvalid; cycle++) begin
      bit address_taken = s_axi_arready === 1'b1;
      @(negedge aclk);
      arvalid &= !address_taken;
    end
    arvalid = 1'b0;
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      if (s_axi_rvalid === 1'b1) begin
        $display("four_state read %02h data %08h response %b", address, s_axi_rdata, s_axi_rresp);
        if (s_axi_rdata !== expected || s_axi_rresp !== 2'b00)
          errors++;
        return;
      end
      @(negedge aclk);
    end
    $error("no read response for %02h", address);
    errors++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge aclk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    @(posedge aclk);
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    axi_write(8'h00, 32'h0000_0005);
    axi_read(8'h00, 32'h0000_0005);
    axi_read(8'h04, 32'h0000_6666);
    axi_read(8'h0C, 32'h0000_0000);
    repeat (IDLE_CYCLES) @(posedge clk);

    for (int index = 0; index < WATCHED; index++)
      $display("four_state %s unknown %0d", names[index], unknown[index]);
    $display("four_state checked %0d cycles response errors %0d", checked, errors);
    $display("four_state end");
    $finish;
  end

endmodule
