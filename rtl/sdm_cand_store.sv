// ----------------------------------------------------------------------------
// sdm_cand_store.sv: candidate store, one RAM per slot
// ----------------------------------------------------------------------------

module sdm_cand_store #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       wr_valid,
  input  logic [LANES-1:0][8:0]  wr_point,
  input  logic [LANES-1:0][1:0]  wr_slot,
  input  logic [LANES-1:0][47:0] wr_cand,
  input  logic                   rd_valid,
  input  logic [1:0]             rd_slot,
  input  logic [7:0]             rd_word,
  output logic [95:0]            rd_data
);

  localparam int SLOTS = 4;

  logic        word_valid;
  logic [1:0]  word_slot;
  logic [7:0]  word_address;
  logic [95:0] word_data;

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  if (LANES == 2) begin : g_pair
    // Lane 0 carries the even point and lane 1 its odd partner in one cycle
    assign word_valid   = wr_valid[1];
    assign word_slot    = wr_slot[1];
    assign word_address = wr_point[1][8:1];
    assign word_data    = {wr_cand[1], wr_cand[0]};
  end else begin : g_packer
    localparam int DEPTH = 4;

    logic [LANES-1:0]         odd;
    logic [LANES-1:0]         lone;
    logic [LANES-1:0][47:0]   even_cand;
    logic [LANES-1:0][1:0]    rank;
    logic [1:0]               odd_count;
    logic [47:0]              held_next;
    logic [47:0]              held_cand;
    logic [DEPTH-1:0][105:0]  queue;
    logic [1:0]               queue_head;
    logic [1:0]               queue_tail;
    logic [2:0]               queue_count;
    logic                     queue_pop;

    // Pair each odd point with its even partner, held or in this cycle
    always_comb begin
      held_next = held_cand;
      odd_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        odd[lane]  = wr_valid[lane] & wr_point[lane][0];
        lone[lane] = wr_valid[lane] & ~wr_point[lane][0]
                   & ~(wr_valid[(lane + 1) % LANES] && wr_point[(lane + 1) % LANES] == {wr_point[lane][8:1], 1'b1});
        if (wr_valid[(lane + LANES - 1) % LANES] && wr_point[(lane + LANES - 1) % LANES] == {wr_point[lane][8:1], 1'b0})
          even_cand[lane] = wr_cand[(lane + LANES - 1) % LANES];
        else
          even_cand[lane] = held_cand;
        rank[lane] = odd_count;
        odd_count  = odd_count + {1'b0, odd[lane]};
        if (lone[lane])
          held_next = wr_cand[lane];
      end
    end

    always_ff @(posedge clk) begin
      held_cand <= held_next;
    end

    // Word queue, several pushes and one pop a cycle. Four words cover the
    // bursts of a point FIFO that gains at most two points a cycle.
    assign queue_pop = queue_count != 3'd0;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (odd[lane])
          queue[queue_tail + rank[lane]] <= {wr_slot[lane], wr_point[lane][8:1], wr_cand[lane], even_cand[lane]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head  <= '0;
        queue_tail  <= '0;
        queue_count <= '0;
      end else begin
        queue_head  <= queue_head + {1'b0, queue_pop};
        queue_tail  <= queue_tail + odd_count;
        queue_count <= queue_count + {1'b0, odd_count} - {2'b0, queue_pop};
      end
    end

    assign word_valid                           = queue_pop;
    assign {word_slot, word_address, word_data} = queue[queue_head];
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  logic             write_clk;
  logic [SLOTS-1:0] write_select;
  logic [7:0]       write_address;
  logic [95:0]      write_data;

  sdm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst | word_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst)
        write_select[slot] <= 1'b0;
      else
        write_select[slot] <= word_valid && word_slot == 2'(slot);
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= word_address;
    write_data    <= word_data;
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][127:0] slot_data;

  // A write and a read never meet in one slot, so the write takes the port
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic read_here;

    assign read_here = rd_valid && rd_slot == slot;

    sdm_cand_ram u_slot (
      .clk          (clk),
      .enable       (write_select[slot] | read_here),
      .write_enable (write_select[slot]),
      .address      (write_select[slot] ? write_address : rd_word),
      .write_data   ({32'd0, write_data}),
      .read_data    (slot_data[slot])
    );
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] read_select;
  logic             read_clk;
  logic [95:0]      read_word;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst)
        read_select[slot] <= 1'b0;
      else
        read_select[slot] <= rd_valid && rd_slot == 2'(slot);
    end
  end

  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      read_word = read_word | ({96{read_select[slot]}} & slot_data[slot][95:0]);
  end

  sdm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rst | (|read_select)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_word;
  end

endmodule
