// ----------------------------------------------------------------------------
// sdm_axi_regs.sv: AXI4-Lite register block
// ----------------------------------------------------------------------------

module sdm_axi_regs (
  input  logic             aclk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [7:0]       s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [7:0]       s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  input  logic             core_in_reset,
  input  logic [6:0]       core_status,
  input  logic [6:0][15:0] core_counters,
  input  logic [3:0][15:0] core_estimates,
  output logic [3:0]       config_clip,
  output logic [15:0]      config_time_constants,
  output logic [2:0]       command_toggle,
  output logic [6:0]       status_mask
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] CONFIG        = 6'h00;
  localparam logic [5:0] NOISE_TC      = 6'h01;
  localparam logic [5:0] COMMAND       = 6'h02;
  localparam logic [5:0] STATUS        = 6'h03;
  localparam logic [5:0] FRAME_COUNT   = 6'h04;
  localparam logic [5:0] EXPIRED_COUNT = 6'h0A;
  localparam logic [5:0] NOISE_EST0    = 6'h0C;
  localparam logic [5:0] NOISE_EST3    = 6'h0F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int SLIP_TOGGLE   = 0;
  localparam int CLEAR_TOGGLE  = 1;
  localparam int STATUS_TOGGLE = 2;

  function automatic logic is_listed(input logic [5:0] index);
    return index <= EXPIRED_COUNT || (index >= NOISE_EST0 && index <= NOISE_EST3);
  endfunction

  function automatic logic is_read_only(input logic [5:0] index);
    return (index >= FRAME_COUNT && index <= EXPIRED_COUNT) || (index >= NOISE_EST0 && index <= NOISE_EST3);
  endfunction

  function automatic logic is_core(input logic [5:0] index);
    return is_listed(index) && index >= COMMAND;
  endfunction

  // --------------------------------------------------------------------------
  // Request channels
  // --------------------------------------------------------------------------

  logic        aw_valid;
  logic [5:0]  aw_index;
  logic        w_valid;
  logic [35:0] w_word;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_valid;
  logic [5:0]  ar_index;
  logic        write_go;
  logic        read_go;

  sdm_skid_buffer #(.WIDTH(6)) u_aw (
    .clk       (aclk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   (s_axi_awaddr[7:2]),
    .out_valid (aw_valid),
    .out_ready (write_go),
    .out_data  (aw_index)
  );

  sdm_skid_buffer #(.WIDTH(36)) u_w (
    .clk       (aclk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wstrb, s_axi_wdata}),
    .out_valid (w_valid),
    .out_ready (write_go),
    .out_data  (w_word)
  );

  assign w_data = w_word[31:0];
  assign w_strobe = w_word[35:32];

  sdm_skid_buffer #(.WIDTH(6)) u_ar (
    .clk       (aclk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   (s_axi_araddr[7:2]),
    .out_valid (ar_valid),
    .out_ready (read_go),
    .out_data  (ar_index)
  );

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic b_space;
  logic r_space;
  logic write_held;
  logic read_held;

  // Core registers wait out a core reset. STATUS can still be read then,
  // because its core_reset bit is the only way to see the reset.
  assign write_held = core_in_reset & is_core(aw_index);
  assign read_held = core_in_reset & is_core(ar_index) & (ar_index != STATUS);

  assign write_go = aw_valid & w_valid & b_space & ~write_held & ~port_rst;
  assign read_go = ar_valid & r_space & ~read_held & ~write_go & ~port_rst;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic config_write;
  logic config_gated_clk;

  assign config_write = write_go & (aw_index == CONFIG || aw_index == NOISE_TC);

  sdm_clock_gate u_config_gate (
    .clk         (aclk),
    .enable      (config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk) begin
    if (rst) begin
      config_clip <= 4'hF;
      config_time_constants <= 16'h6666;
    end else if (aw_index == CONFIG) begin
      if (w_strobe[0]) begin
        config_clip <= w_data[3:0];
      end
    end else begin
      if (w_strobe[0]) begin
        config_time_constants[7:0] <= w_data[7:0];
      end
      if (w_strobe[1]) begin
        config_time_constants[15:8] <= w_data[15:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands to the core
  // --------------------------------------------------------------------------

  logic command_write;
  logic status_write;
  logic mask_gated_clk;

  assign command_write = write_go & (aw_index == COMMAND) & w_strobe[0];
  assign status_write = write_go & (aw_index == STATUS) & w_strobe[0];

  // The toggles follow the core reset, not the AXI reset, so that an AXI
  // reset can never look like a command to the core.
  always_ff @(posedge aclk) begin
    if (core_in_reset) begin
      command_toggle <= '0;
    end else begin
      if (command_write) begin
        command_toggle[SLIP_TOGGLE] <= command_toggle[SLIP_TOGGLE] ^ w_data[0];
        command_toggle[CLEAR_TOGGLE] <= command_toggle[CLEAR_TOGGLE] ^ w_data[1];
      end
      if (status_write) begin
        command_toggle[STATUS_TOGGLE] <= ~command_toggle[STATUS_TOGGLE];
      end
    end
  end

  sdm_clock_gate u_mask_gate (
    .clk         (aclk),
    .enable      (status_write | rst),
    .test_enable (scan_en),
    .gated_clk   (mask_gated_clk)
  );

  always_ff @(posedge mask_gated_clk) begin
    status_mask <= w_data[6:0];
  end

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  logic [1:0] write_response;

  always_comb begin
    if (!is_listed(aw_index)) begin
      write_response = DECERR;
    end else if (is_read_only(aw_index)) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  sdm_store_skid #(.WIDTH(2)) u_b (
    .clk       (aclk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (write_go),
    .in_ready  (b_space),
    .in_data   (write_response),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  (s_axi_bresp)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [1:0]  read_response;

  // Core values are sampled whole at this aclk edge.
  always_comb begin
    read_data = '0;
    case (ar_index)
      CONFIG: begin
        read_data[3:0] = config_clip;
      end
      NOISE_TC: begin
        read_data[15:0] = config_time_constants;
      end
      STATUS: begin
        read_data[6:0] = core_in_reset ? 7'b0 : core_status;
        read_data[8] = core_in_reset;
      end
      6'h04: begin
        read_data[15:0] = core_counters[0];
      end
      6'h05: begin
        read_data[15:0] = core_counters[1];
      end
      6'h06: begin
        read_data[15:0] = core_counters[2];
      end
      6'h07: begin
        read_data[15:0] = core_counters[3];
      end
      6'h08: begin
        read_data[15:0] = core_counters[4];
      end
      6'h09: begin
        read_data[15:0] = core_counters[5];
      end
      6'h0A: begin
        read_data[15:0] = core_counters[6];
      end
      6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
        read_data[15:0] = core_estimates[ar_index[1:0]];
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  assign read_response = is_listed(ar_index) ? OKAY : DECERR;

  sdm_store_skid #(.WIDTH(34)) u_r (
    .clk       (aclk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (read_go),
    .in_ready  (r_space),
    .in_data   ({read_response, read_data}),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rresp, s_axi_rdata})
  );

endmodule
