// ----------------------------------------------------------------------------
// sdm_bank_tb.sv: interleaver bank contents against the reference frame
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module sdm_bank_tb;

  localparam int BANKS         = 16;
  localparam int BUFFER_WORDS  = 16;
  localparam int FRAME_BEATS   = 128;
  localparam int LLR_BEATS     = 32;
  localparam int FRAME_RECORDS = 832;
  localparam int LLR_RECORD    = 128;
  localparam int ERROR_LIMIT   = 20;

  real    period_ns      = 0.869565;
  longint watchdog_edges = 4000;
  int     errors         = 0;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   aresetn = 1'b0;
  longint cycle = 0;

  logic         eq_valid = 1'b0;
  logic [95:0]  eq_sample = '0;
  logic         dec_llr_valid;
  logic [319:0] dec_llr_data;
  logic         dec_llr_last;
  logic [1:0]   dec_llr_tag;
  logic         dec_bit_ready;
  logic         pcs_valid;
  logic [27:0]  pcs_label;
  logic         pcs_last;
  logic         err_valid;
  logic [47:0]  err_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [7:0]   scan_out;

  // The decoder takes no LLR beat, so buffer 0 keeps frame 0 throughout.
  sdm dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_ready (1'b0),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_tag   (dec_llr_tag),
    .dec_bit_valid (1'b0),
    .dec_bit_ready (dec_bit_ready),
    .dec_bit_data  (64'd0),
    .dec_bit_last  (1'b0),
    .dec_bit_tag   (2'd0),
    .pcs_valid     (pcs_valid),
    .pcs_ready     (1'b1),
    .pcs_label     (pcs_label),
    .pcs_last      (pcs_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic run_clocks();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      cycle = cycle + 1;
      aclk = ~aclk;
      clk = 1'b1;
      if (cycle > watchdog_edges) begin
        $display("BENCH FAIL watchdog: %0d clk edges without an end", cycle);
        $error("watchdog");
        $finish;
      end
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
    end
  endtask

  task automatic step_clk();
    @(posedge clk);
    #0.001;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // ==========================================================================
  // Reference image of buffer 0
  // ==========================================================================

  logic [319:0] frame_vectors [FRAME_RECORDS];
  logic [45:0]  expected [BANKS][BUFFER_WORDS];

  // LLR beat k is word k / 2 of every bank, low half for even k, and bits
  // 45:40 are written 0 with both halves.
  task automatic load_reference();
    for (int index = 0; index < FRAME_RECORDS; index++) frame_vectors[index] = '1;
    $readmemh("tests/cases/model_frame.hex", frame_vectors);
    if (frame_vectors[0] === '1 || frame_vectors[FRAME_RECORDS-1] === '1) begin
      fail("model_frame.hex missing or short");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < BUFFER_WORDS; word++) begin
        expected[bank][word] = {6'd0, frame_vectors[LLR_RECORD + 2 * word + 1][20 * bank +: 20],
                                frame_vectors[LLR_RECORD + 2 * word][20 * bank +: 20]};
      end
    end
  endtask

  // ==========================================================================
  // Bank probes
  // ==========================================================================

  event check_banks;
  int   mismatches [BANKS];
  int   checked    [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    always @(check_banks) begin
      mismatches[bank] = 0;
      for (int word = 0; word < BUFFER_WORDS; word++) begin
        logic [45:0] seen;
        seen = dut.u_interleaver.g_bank[bank].u_bank.u_ram.memory[word];
        if (seen !== expected[bank][word]) begin
          mismatches[bank]++;
          fail($sformatf("bank %0d word %0d: expected %h, seen %h", bank, word, expected[bank][word], seen));
        end
      end
      checked[bank]++;
    end
  end

  task automatic require_image(string when);
    int total;
    foreach (checked[bank]) checked[bank] = 0;
    -> check_banks;
    #0.001;
    total = 0;
    foreach (checked[bank]) begin
      if (checked[bank] != 1) fail($sformatf("bank %0d was not probed %s", bank, when));
      total += mismatches[bank];
    end
    $display("banks %s: %0d of %0d words differ from the reference", when, total, BANKS * BUFFER_WORDS);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_frame();
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      eq_valid <= 1'b1;
      eq_sample <= frame_vectors[beat][95:0];
      step_clk();
      eq_valid <= 1'b0;
      step_clk();
      step_clk();
    end
  endtask

  task automatic core_reset(int edges);
    rst_n <= 1'b0;
    repeat (edges) step_clk();
    rst_n <= 1'b1;
  endtask

  // A core reset only restarts framing, so the banks must still hold the
  // last frame written, as in the reference model.
  initial begin
    load_reference();
    fork
      run_clocks();
    join_none

    repeat (8) step_clk();
    while (aclk !== 1'b1) step_clk();
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    repeat (6) step_clk();

    send_frame();
    repeat (64) step_clk();
    if (dec_llr_valid !== 1'b1 || dec_llr_tag !== 2'd0) fail("frame 0 was not offered in slot 0");
    require_image("after frame 0");

    core_reset(4);
    repeat (64) step_clk();
    require_image("after a core reset");

    core_reset(1);
    repeat (8) step_clk();
    send_frame();
    repeat (64) step_clk();
    require_image("after frame 0 again");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bank image");
    end
    $finish;
  end

endmodule
