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

  output logic             frame_claim,
  input  logic [1:0]       buffer_free,

  input  logic             overrun_event,
  input  logic             lost_event,
  input  logic             stale_event,
  input  logic             short_event,
  input  logic             long_event,
  input  logic             expire_event,

  input  logic             clear_command,
  input  logic             status_clear,
  input  logic [6:0]       status_mask,
  output logic [6:0]       status,
  output logic [6:0][15:0] counters
);

  // --------------------------------------------------------------------------
  // Buffer and slot rings
  // --------------------------------------------------------------------------

  logic       next_buffer;
  logic [1:0] next_slot;
  logic [1:0] buffer_busy;
  logic       admit;
  logic       admit_event;
  logic       drop_event;

  // A buffer freed at the edge that samples a first beat is still busy for
  // that frame, because frees arrive as registered pulses. Slots never hold
  // up admission: the resolver expires a claimed slot's earlier frame.
  assign admit = ~buffer_busy[next_buffer];
  assign admit_event = frame_start & admit;
  assign drop_event = frame_start & ~admit;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
      next_slot <= 2'd0;
      buffer_busy <= '0;
      frame_admitted <= 1'b0;
      frame_claim <= 1'b0;
      frame_buffer <= 1'b0;
      frame_slot <= 2'd0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_free) | ({1'b0, admit_event} << next_buffer);
      frame_claim <= admit_event;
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

  logic [6:0] count_event;

  assign count_event = {expire_event, long_event, short_event, stale_event, overrun_event, drop_event, admit_event};

  for (genvar index = 0; index < 7; index++) begin : g_counter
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

  logic [6:0] status_event;
  logic [6:0] status_cleared;

  assign status_event = {expire_event, long_event, short_event, stale_event, drop_event, lost_event, overrun_event};
  assign status_cleared = status_clear ? status_mask : 7'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_cleared) | status_event;
    end
  end

endmodule
