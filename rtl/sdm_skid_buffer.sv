// ----------------------------------------------------------------------------
// sdm_skid_buffer.sv: two-entry input skid buffer
// ----------------------------------------------------------------------------

module sdm_skid_buffer #(
  parameter int WIDTH = 8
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

  logic [1:0]            entry_valid;
  logic                  write_index;
  logic                  read_index;
  logic                  accept;
  logic                  release_head;
  logic [1:0]            valid_next;

  assign out_valid = entry_valid[read_index];
  assign out_data = read_index ? g_entry[1].data : g_entry[0].data;

  assign accept = in_valid & in_ready;
  assign release_head = out_valid & out_ready;

  // Occupancy and registered ready
  always_comb begin
    valid_next = entry_valid;
    if (release_head) begin
      valid_next[read_index] = 1'b0;
    end
    if (accept) begin
      valid_next[write_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_index <= write_index ^ accept;
      read_index <= read_index ^ release_head;
      in_ready <= ~&valid_next;
    end
  end

  // Entry storage
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    assign load = accept & (write_index == 1'(entry));

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
    end
  end

endmodule
