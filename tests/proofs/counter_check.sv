// ----------------------------------------------------------------------------
// counter_check.sv: frame control counters against saturating references
// ----------------------------------------------------------------------------

`ifndef COUNTERS
`define COUNTERS 8
`endif

// Release 1.1 adds the slot_owed input, which is left unconnected here and
// so becomes a free input of the model.
module counter_check (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [1:0]       buffer_free,
  input  logic             overrun_event,
  input  logic             lost_event,
  input  logic             stale_event,
  input  logic             short_event,
  input  logic             long_event,
  input  logic             expire_event,
  input  logic             clear_command,
  input  logic             status_clear,
  input  logic [7:0]       status_mask
);

  localparam int COUNTERS = `COUNTERS;

  logic                          frame_admitted;
  logic                          frame_buffer;
  logic [1:0]                    frame_slot;
  logic                          frame_claim;
  logic [COUNTERS-1:0]           status;
  logic [COUNTERS-1:0][15:0]     counters;

  sdm_frame_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_admitted (frame_admitted),
    .frame_buffer   (frame_buffer),
    .frame_slot     (frame_slot),
    .frame_claim    (frame_claim),
    .buffer_free    (buffer_free),
    .overrun_event  (overrun_event),
    .lost_event     (lost_event),
    .stale_event    (stale_event),
    .short_event    (short_event),
    .long_event     (long_event),
    .expire_event   (expire_event),
    .clear_command  (clear_command),
    .status_clear   (status_clear),
    .status_mask    (status_mask[COUNTERS-1:0]),
    .status         (status),
    .counters       (counters)
  );

  // Events in register order: FRAME_COUNT, DROP_COUNT, OVERRUN_COUNT,
  // STALE_COUNT, SHORT_COUNT, LONG_COUNT, EXPIRED_COUNT and BACKLOG_COUNT
  logic [7:0] event_of;

  always_comb begin
    event_of = {1'b0, expire_event, long_event, short_event, stale_event, overrun_event,
                u_ctrl.drop_event, u_ctrl.admit_event};
`ifdef BACKLOG
    event_of[7] = u_ctrl.backlog_event;
`endif
  end

  // Scan shift opens every clock gate, so the counters are checked in
  // functional mode only.
  always_comb begin
    assume (!scan_en);
  end

  // Reference counters
  logic [COUNTERS-1:0][15:0] expected;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst || clear_command)
        expected[index] <= 16'd0;
      else if (event_of[index] && expected[index] != 16'hFFFF)
        expected[index] <= expected[index] + 16'd1;
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      assert (counters[index] == expected[index]);
    end
  end

endmodule
