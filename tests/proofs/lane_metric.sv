// ----------------------------------------------------------------------------
// lane_metric.sv: every metric of a lane is a multiple of 256
// ----------------------------------------------------------------------------

// The residuals of one point to the four lattice classes differ by
// multiples of 128, so their squares agree in the low eight bits, and so do
// every distance and every minimum. The checks hold for any inputs.
module lane_metric (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_erase,
  input  logic [9:0]  in_x,
  input  logic [9:0]  in_y,
  input  logic [7:0]  in_mant,
  input  logic [4:0]  in_shift,
  input  logic [3:0]  in_clip,
  input  logic [12:0] in_info
);

  logic        out_valid;
  logic [19:0] out_llr;
  logic [47:0] out_cand;
  logic [12:0] out_info;

  sdm_lane #(.INFO_WIDTH(13)) u_lane (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_erase  (in_erase),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_mant   (in_mant),
    .in_shift  (in_shift),
    .in_clip   (in_clip),
    .in_info   (in_info),
    .out_valid (out_valid),
    .out_llr   (out_llr),
    .out_cand  (out_cand),
    .out_info  (out_info)
  );

  always_comb begin
    for (int index = 1; index < 4; index++) begin
      assert ((u_lane.magnitude_u[index][6:0] ^ {7{u_lane.negative_u[index]}}) ==
              (u_lane.magnitude_u[0][6:0] ^ {7{u_lane.negative_u[0]}}));
      assert ((u_lane.magnitude_v[index][6:0] ^ {7{u_lane.negative_v[index]}}) ==
              (u_lane.magnitude_v[0][6:0] ^ {7{u_lane.negative_v[0]}}));
      assert (u_lane.square_u[index][7:0] == u_lane.square_u[0][7:0]);
      assert (u_lane.square_v[index][7:0] == u_lane.square_v[0][7:0]);
      assert (u_lane.group_min_low[index][7:0] == u_lane.group_min_low[0][7:0]);
      assert (u_lane.group_min_high[index][7:0] == u_lane.group_min_high[0][7:0]);
    end
    for (int coset = 1; coset < 16; coset++) begin
      assert (u_lane.distance[coset][7:0] == u_lane.distance[0][7:0]);
    end
    for (int index = 0; index < 4; index++) begin
      assert (u_lane.metric[index][7:0] == 8'd0);
    end
  end

endmodule
