// ----------------------------------------------------------------------------
// sdm_frame_ctrl.sv: frame admission, counters and status
// ----------------------------------------------------------------------------

module sdm_frame_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             frame_start,
  output logic             frame_admitted,
  output logic             frame_buffer,
  output logic [1:0]       frame_slot,

  input  logic [1:0]       buffer_free,
  input  logic             slot_free,
  input  logic [1:0]       slot_free_index,

  input  logic             overrun_event,
  input  logic             lost_event,
  input  logic             stale_event,
  input  logic             short_event,
  input  logic             long_event,

  input  logic             clear_command,
  input  logic             status_clear,
  input  logic [5:0]       status_mask,
  output logic [5:0]       status,
  output logic [5:0][15:0] counters
);

  // --------------------------------------------------------------------------
  // Buffer and slot rings
  // --------------------------------------------------------------------------

  logic       next_buffer;
  logic [1:0] next_slot;
  logic [1:0] buffer_busy;
  logic [3:0] slot_busy;
  logic       admit;
  logic       admit_event;
  logic       drop_event;
  logic [3:0] slot_released;

  // Frees arrive as registered pulses, so a buffer or slot released at the
  // edge that samples a first beat is still busy for that frame.
  assign admit = ~buffer_busy[next_buffer] & ~slot_busy[next_slot];
  assign admit_event = frame_start & admit;
  assign drop_event = frame_start & ~admit;

  assign slot_released = slot_free ? (4'b0001 << slot_free_index) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
      next_slot <= 2'd0;
      buffer_busy <= '0;
      slot_busy <= '0;
      frame_admitted <= 1'b0;
      frame_buffer <= 1'b0;
      frame_slot <= 2'd0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_free) | ({1'b0, admit_event} << next_buffer);
      slot_busy <= (slot_busy & ~slot_released) | ({3'b0, admit_event} << next_slot);
      if (frame_start) begin
        frame_admitted <= admit;
        frame_buffer <= next_buffer;
        frame_slot <= next_slot;
      end
      if (admit_event) begin
        next_buffer <= ~next_buffer;
        next_slot <= next_slot + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [5:0] count_event;

  assign count_event = {long_event, short_event, stale_event, overrun_event, drop_event, admit_event};

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic        gated_clk;
    logic [15:0] count;

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] | clear_command | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A clear in the cycle of an event wins, so that event is not counted.
    always_ff @(posedge gated_clk) begin
      if (rst || clear_command) begin
        count <= '0;
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counters[index] = count;
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  logic [5:0] status_event;
  logic [5:0] status_cleared;

  assign status_event = {long_event, short_event, stale_event, drop_event, lost_event, overrun_event};
  assign status_cleared = status_clear ? status_mask : 6'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_cleared) | status_event;
    end
  end

endmodule
