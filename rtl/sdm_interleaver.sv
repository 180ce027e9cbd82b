// ----------------------------------------------------------------------------
// sdm_interleaver.sv: LLR interleaver over sixteen register-file banks
// ----------------------------------------------------------------------------

module sdm_interleaver #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       wr_valid,
  input  logic [LANES-1:0][8:0]  wr_point,
  input  logic [LANES-1:0]       wr_buffer,
  input  logic [LANES-1:0][1:0]  wr_slot,
  input  logic [LANES-1:0][19:0] wr_llr,
  output logic [1:0]             buffer_free,
  output logic                   frame_sent,
  output logic [1:0]             frame_sent_slot,
  output logic                   dec_llr_valid,
  input  logic                   dec_llr_ready,
  output logic [319:0]           dec_llr_data,
  output logic                   dec_llr_last,
  output logic [1:0]             dec_llr_tag
);

  localparam int BANKS = 16;

  // --------------------------------------------------------------------------
  // Lane input registers
  // --------------------------------------------------------------------------

  logic                   lane_clk;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_final;
  logic [LANES-1:0][8:0]  lane_point;
  logic [LANES-1:0]       lane_buffer;
  logic [LANES-1:0][1:0]  lane_slot;
  logic [LANES-1:0][19:0] lane_llr;

  sdm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (rst | (|wr_valid)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_final <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= wr_valid[lane];
        lane_final[lane] <= wr_valid[lane] & (&wr_point[lane]);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_point  <= wr_point;
    lane_buffer <= wr_buffer;
    lane_slot   <= wr_slot;
    lane_llr    <= wr_llr;
  end

  // --------------------------------------------------------------------------
  // Buffer completion
  // --------------------------------------------------------------------------

  logic            complete;
  logic            complete_buffer;
  logic [1:0]      complete_slot;
  logic [1:0]      pending;
  logic [1:0][1:0] buffer_slot;
  logic            read_buffer;
  logic [4:0]      read_beat;
  logic            advance;
  logic            issue;

  always_comb begin
    complete        = 1'b0;
    complete_buffer = 1'b0;
    complete_slot   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      complete        = complete | lane_final[lane];
      complete_buffer = complete_buffer | (lane_final[lane] & lane_buffer[lane]);
      complete_slot   = complete_slot | ({2{lane_final[lane]}} & lane_slot[lane]);
    end
  end

  // The reader follows the buffer ring, which is also the order of completion
  assign issue = advance & pending[read_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= '0;
      read_buffer <= 1'b0;
      read_beat   <= '0;
    end else begin
      if (complete)
        pending[complete_buffer] <= 1'b1;
      if (issue && &read_beat) begin
        pending[read_buffer] <= 1'b0;
        read_buffer          <= ~read_buffer;
      end
      if (issue)
        read_beat <= read_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete)
      buffer_slot[complete_buffer] <= complete_slot;
  end

  // --------------------------------------------------------------------------
  // Read address stage
  // --------------------------------------------------------------------------

  logic       address_valid;
  logic [4:0] address_word;
  logic       address_half;
  logic       address_last;
  logic       address_buffer;
  logic [1:0] address_tag;
  logic       read_enable;

  always_ff @(posedge clk) begin
    if (rst)
      address_valid <= 1'b0;
    else if (advance)
      address_valid <= pending[read_buffer];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address_word   <= {read_buffer, read_beat[4:1]};
      address_half   <= read_beat[0];
      address_last   <= &read_beat;
      address_buffer <= read_buffer;
      address_tag    <= buffer_slot[read_buffer];
    end
  end

  assign read_enable = address_valid & advance;

  // --------------------------------------------------------------------------
  // Macro read stage
  // --------------------------------------------------------------------------

  logic       macro_valid;
  logic       macro_half;
  logic       macro_last;
  logic       macro_buffer;
  logic [1:0] macro_tag;

  always_ff @(posedge clk) begin
    if (rst)
      macro_valid <= 1'b0;
    else if (advance)
      macro_valid <= address_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      macro_half   <= address_half;
      macro_last   <= address_last;
      macro_buffer <= address_buffer;
      macro_tag    <= address_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][19:0] beat_data;
  logic                   beat_valid;
  logic                   beat_last;
  logic                   beat_buffer;
  logic [1:0]             beat_tag;
  logic                   beat_load;

  assign beat_load = advance & macro_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] hit;
    logic [4:0]       address_next;
    logic             half_next;
    logic [19:0]      llr_next;
    logic             write_clk;
    logic             write_enable;
    logic [4:0]       write_address;
    logic             write_half;
    logic [19:0]      write_llr;
    logic [45:0]      read_data;
    logic             beat_clk;
    logic [19:0]      beat_part;

    // Write crossbar, at most one lane per bank
    always_comb begin
      address_next = '0;
      half_next    = 1'b0;
      llr_next     = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane]    = lane_valid[lane] && lane_point[lane][3:0] == bank;
        address_next = address_next | ({5{hit[lane]}} & {lane_buffer[lane], lane_point[lane][8:5]});
        half_next    = half_next | (hit[lane] & lane_point[lane][4]);
        llr_next     = llr_next | ({20{hit[lane]}} & lane_llr[lane]);
      end
    end

    sdm_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (rst | (|hit)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        write_enable <= 1'b0;
      else
        write_enable <= |hit;
    end

    always_ff @(posedge write_clk) begin
      write_address <= address_next;
      write_half    <= half_next;
      write_llr     <= llr_next;
    end

    // Bits 45:40 are written 0 with their mask set
    sdm_llr_bank u_bank (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    ({6'd0, write_llr, write_llr}),
      .write_mask    ({6'h3f, {20{write_half}}, {20{~write_half}}}),
      .read_enable   (read_enable),
      .read_address  (address_word),
      .read_data     (read_data)
    );

    sdm_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (rst | beat_load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (macro_half)
        beat_part <= read_data[39:20];
      else
        beat_part <= read_data[19:0];
    end

    assign beat_data[bank] = beat_part;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else if (advance)
      beat_valid <= macro_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_last   <= macro_last;
      beat_buffer <= macro_buffer;
      beat_tag    <= macro_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Decoder port
  // --------------------------------------------------------------------------

  logic out_buffer;
  logic sent;

  sdm_store_skid #(
    .WIDTH   (324),
    .GATES   (4),
    .CONTROL (4)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (advance),
    .in_data   ({beat_buffer, beat_tag, beat_last, beat_data}),
    .out_valid (dec_llr_valid),
    .out_ready (dec_llr_ready),
    .out_data  ({out_buffer, dec_llr_tag, dec_llr_last, dec_llr_data})
  );

  assign sent = dec_llr_valid & dec_llr_ready & dec_llr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= '0;
      frame_sent  <= 1'b0;
    end else begin
      buffer_free <= {sent & out_buffer, sent & ~out_buffer};
      frame_sent  <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent)
      frame_sent_slot <= dec_llr_tag;
  end

endmodule
