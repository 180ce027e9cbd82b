// ----------------------------------------------------------------------------
// sdm.sv: Genesee-SDM soft demapper and LLR interleaver top
// ----------------------------------------------------------------------------

module sdm #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         eq_valid,
  input  logic [95:0]  eq_sample,
  output logic         err_valid,
  output logic [47:0]  err_data,

  output logic         dec_llr_valid,
  input  logic         dec_llr_ready,
  output logic [319:0] dec_llr_data,
  output logic         dec_llr_last,
  output logic [1:0]   dec_llr_tag,

  input  logic         dec_bit_valid,
  output logic         dec_bit_ready,
  input  logic [63:0]  dec_bit_data,
  input  logic         dec_bit_last,
  input  logic [1:0]   dec_bit_tag,

  output logic         pcs_valid,
  input  logic         pcs_ready,
  output logic [27:0]  pcs_label,
  output logic         pcs_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Lane info is {admitted, slot, buffer, point}.
  localparam int INFO_WIDTH = 13;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic port_rst;
  logic core_in_reset;
  logic axi_rst;
  logic axi_port_rst;

  sdm_reset_sync u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .rst      (rst),
    .port_rst (port_rst),
    .in_reset (core_in_reset)
  );

  sdm_reset_sync u_axi_reset (
    .clk      (aclk),
    .reset_n  (aresetn),
    .rst      (axi_rst),
    .port_rst (axi_port_rst),
    .in_reset ()
  );

  // --------------------------------------------------------------------------
  // Registers and commands
  // --------------------------------------------------------------------------

  logic [3:0]       config_clip;
  logic [15:0]      config_time_constants;
  logic [2:0]       command_toggle;
  logic [2:0]       command_pulse;
  logic [6:0]       status_mask;
  logic [6:0]       status;
  logic [6:0][15:0] counters;
  logic [3:0][15:0] estimates;

  sdm_axi_regs u_axi (
    .aclk                  (aclk),
    .rst                   (axi_rst),
    .port_rst              (axi_port_rst),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .core_in_reset         (core_in_reset),
    .core_status           (status),
    .core_counters         (counters),
    .core_estimates        (estimates),
    .config_clip           (config_clip),
    .config_time_constants (config_time_constants),
    .command_toggle        (command_toggle),
    .status_mask           (status_mask)
  );

  // Pulses are slip, clear and status write, in that order.
  sdm_toggle_pulse #(.WIDTH(3)) u_commands (
    .clk    (clk),
    .rst    (rst),
    .toggle (command_toggle),
    .pulse  (command_pulse)
  );

  // --------------------------------------------------------------------------
  // Input stage, slicers and noise estimators
  // --------------------------------------------------------------------------

  logic        sample_valid;
  logic [95:0] sample;
  logic        beat_valid;
  logic [79:0] folded;
  logic [47:0] slicer_error;
  logic        frame_start;
  logic        beat_framed;
  logic [6:0]  beat_number;
  logic        beat_parity;
  logic [3:0]  frame_clip;
  logic [15:0] frame_time_constants;
  logic [3:0]  scale_valid;
  logic [31:0] scale_mant;
  logic [19:0] scale_shift;

  sdm_input u_input (
    .clk                   (clk),
    .rst                   (rst),
    .port_rst              (port_rst),
    .scan_en               (scan_en),
    .eq_valid              (eq_valid),
    .eq_sample             (eq_sample),
    .err_valid             (err_valid),
    .err_data              (err_data),
    .sample_valid          (sample_valid),
    .sample                (sample),
    .slicer_error          (slicer_error),
    .beat_valid            (beat_valid),
    .slip_command          (command_pulse[0]),
    .config_clip           (config_clip),
    .config_time_constants (config_time_constants),
    .frame_start           (frame_start),
    .beat_framed           (beat_framed),
    .beat_number           (beat_number),
    .beat_parity           (beat_parity),
    .frame_clip            (frame_clip),
    .frame_time_constants  (frame_time_constants)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair
    sdm_slicer u_slicer (
      .clk    (clk),
      .load   (sample_valid),
      .sample (sample[24 * p +: 24]),
      .folded (folded[20 * p +: 20]),
      .error  (slicer_error[12 * p +: 12])
    );

    sdm_noise_est u_noise_est (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .beat_valid    (beat_valid),
      .error         (slicer_error[12 * p +: 12]),
      .time_constant (frame_time_constants[4 * p +: 4]),
      .scale_valid   (scale_valid[p]),
      .scale_mant    (scale_mant[8 * p +: 8]),
      .scale_shift   (scale_shift[5 * p +: 5]),
      .estimate      (estimates[p])
    );
  end

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic       frame_admitted;
  logic       frame_buffer;
  logic [1:0] frame_slot;
  logic [1:0] buffer_free;
  logic       frame_claim;
  logic       overrun_event;
  logic       lost_event;
  logic       stale_event;
  logic       short_event;
  logic       long_event;
  logic       expire_event;

  sdm_frame_ctrl u_frame (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_admitted  (frame_admitted),
    .frame_buffer    (frame_buffer),
    .frame_slot      (frame_slot),
    .buffer_free     (buffer_free),
    .frame_claim     (frame_claim),
    .overrun_event   (overrun_event),
    .lost_event      (lost_event),
    .stale_event     (stale_event),
    .short_event     (short_event),
    .long_event      (long_event),
    .expire_event    (expire_event),
    .clear_command   (command_pulse[1]),
    .status_clear    (command_pulse[2]),
    .status_mask     (status_mask),
    .status          (status),
    .counters        (counters)
  );

  // --------------------------------------------------------------------------
  // Point FIFO and lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 lane_in_valid;
  logic [LANES-1:0]                 lane_in_erase;
  logic [LANES-1:0][9:0]            lane_in_x;
  logic [LANES-1:0][9:0]            lane_in_y;
  logic [LANES-1:0][7:0]            lane_in_mant;
  logic [LANES-1:0][4:0]            lane_in_shift;
  logic [LANES-1:0][3:0]            lane_in_clip;
  logic [LANES-1:0][INFO_WIDTH-1:0] lane_in_info;
  logic [LANES-1:0]                 lane_out_valid;
  logic [LANES-1:0][19:0]           lane_out_llr;
  logic [LANES-1:0][47:0]           lane_out_cand;
  logic [LANES-1:0][INFO_WIDTH-1:0] lane_out_info;

  sdm_point_fifo #(.LANES(LANES)) u_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_framed    (beat_framed),
    .beat_number    (beat_number),
    .beat_parity    (beat_parity),
    .beat_folded    (folded),
    .frame_clip     (frame_clip),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .scale_valid    (&scale_valid),
    .scale_mant     (scale_mant),
    .scale_shift    (scale_shift),
    .lane_valid     (lane_in_valid),
    .lane_erase     (lane_in_erase),
    .lane_x         (lane_in_x),
    .lane_y         (lane_in_y),
    .lane_mant      (lane_in_mant),
    .lane_shift     (lane_in_shift),
    .lane_clip      (lane_in_clip),
    .lane_info      (lane_in_info),
    .overrun_event  (overrun_event),
    .lost_event     (lost_event)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sdm_lane #(.INFO_WIDTH(INFO_WIDTH)) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[l]),
      .in_erase  (lane_in_erase[l]),
      .in_x      (lane_in_x[l]),
      .in_y      (lane_in_y[l]),
      .in_mant   (lane_in_mant[l]),
      .in_shift  (lane_in_shift[l]),
      .in_clip   (lane_in_clip[l]),
      .in_info   (lane_in_info[l]),
      .out_valid (lane_out_valid[l]),
      .out_llr   (lane_out_llr[l]),
      .out_cand  (lane_out_cand[l]),
      .out_info  (lane_out_info[l])
    );
  end

  // --------------------------------------------------------------------------
  // Stores and resolver
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      store_valid;
  logic [LANES-1:0][8:0] store_point;
  logic [LANES-1:0]      store_buffer;
  logic [LANES-1:0][1:0] store_slot;
  logic                  frame_sent;
  logic [1:0]            frame_sent_slot;
  logic                  cand_rd_valid;
  logic [1:0]            cand_rd_slot;
  logic [7:0]            cand_rd_word;
  logic [95:0]           cand_rd_data;

  // Points of dropped frames pass the lanes but are written nowhere.
  for (genvar l = 0; l < LANES; l++) begin : g_store
    assign store_valid[l] = lane_out_valid[l] & lane_out_info[l][12];
    assign store_slot[l] = lane_out_info[l][11:10];
    assign store_buffer[l] = lane_out_info[l][9];
    assign store_point[l] = lane_out_info[l][8:0];
  end

  // The interleaver and the resolver own the decoder and PCS handshake
  // registers, so they take the port reset to drop those at the first edge
  // that samples rst_n low.
  sdm_interleaver #(.LANES(LANES)) u_interleaver (
    .clk             (clk),
    .rst             (port_rst),
    .scan_en         (scan_en),
    .wr_valid        (store_valid),
    .wr_point        (store_point),
    .wr_buffer       (store_buffer),
    .wr_slot         (store_slot),
    .wr_llr          (lane_out_llr),
    .buffer_free     (buffer_free),
    .frame_sent      (frame_sent),
    .frame_sent_slot (frame_sent_slot),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_ready   (dec_llr_ready),
    .dec_llr_data    (dec_llr_data),
    .dec_llr_last    (dec_llr_last),
    .dec_llr_tag     (dec_llr_tag)
  );

  sdm_cand_store #(.LANES(LANES)) u_cand (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_valid (store_valid),
    .wr_point (store_point),
    .wr_slot  (store_slot),
    .wr_cand  (lane_out_cand),
    .rd_valid (cand_rd_valid),
    .rd_slot  (cand_rd_slot),
    .rd_word  (cand_rd_word),
    .rd_data  (cand_rd_data)
  );

  sdm_resolver u_resolver (
    .clk             (clk),
    .rst             (port_rst),
    .scan_en         (scan_en),
    .frame_sent      (frame_sent),
    .frame_sent_slot (frame_sent_slot),
    .frame_claim     (frame_claim),
    .claim_slot      (frame_slot),
    .expire_event    (expire_event),
    .stale_event     (stale_event),
    .short_event     (short_event),
    .long_event      (long_event),
    .cand_rd_valid   (cand_rd_valid),
    .cand_rd_slot    (cand_rd_slot),
    .cand_rd_word    (cand_rd_word),
    .cand_rd_data    (cand_rd_data),
    .dec_bit_valid   (dec_bit_valid),
    .dec_bit_ready   (dec_bit_ready),
    .dec_bit_data    (dec_bit_data),
    .dec_bit_last    (dec_bit_last),
    .dec_bit_tag     (dec_bit_tag),
    .pcs_valid       (pcs_valid),
    .pcs_ready       (pcs_ready),
    .pcs_label       (pcs_label),
    .pcs_last        (pcs_last)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // No port completes a transfer while the logic behind it is in reset
  assert property (@(posedge aclk) axi_rst |-> !(s_axi_awvalid && s_axi_awready));
  assert property (@(posedge aclk) axi_rst |-> !(s_axi_wvalid && s_axi_wready));
  assert property (@(posedge aclk) axi_rst |-> !(s_axi_arvalid && s_axi_arready));
  assert property (@(posedge aclk) axi_rst |-> !(s_axi_bvalid && s_axi_bready));
  assert property (@(posedge aclk) axi_rst |-> !(s_axi_rvalid && s_axi_rready));
  assert property (@(posedge clk) rst |=> !sample_valid);
  assert property (@(posedge clk) rst |-> !(dec_bit_valid && dec_bit_ready));
  assert property (@(posedge clk) rst |-> !(dec_llr_valid && dec_llr_ready));
  assert property (@(posedge clk) rst |-> !(pcs_valid && pcs_ready));

endmodule
