// ----------------------------------------------------------------------------
// lane_miter.sv: two lanes whose scales differ only where hidden
// ----------------------------------------------------------------------------

module lane_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_erase,
  input  logic [9:0]  in_x,
  input  logic [9:0]  in_y,
  input  logic [7:0]  in_mant [2],
  input  logic [4:0]  in_shift [2],
  input  logic [3:0]  in_clip,
  input  logic [12:0] in_info
);

  logic        out_valid [2];
  logic [19:0] out_llr [2];
  logic [47:0] out_cand [2];
  logic [12:0] out_info [2];

  sdm_lane #(.INFO_WIDTH(13)) u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_erase  (in_erase),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_mant   (in_mant[0]),
    .in_shift  (in_shift[0]),
    .in_clip   (in_clip),
    .in_info   (in_info),
    .out_valid (out_valid[0]),
    .out_llr   (out_llr[0]),
    .out_cand  (out_cand[0]),
    .out_info  (out_info[0])
  );

  // An unchanged copy, or a mutated one to show that the proof can fail
  sdm_lane_mutant #(.INFO_WIDTH(13)) u_other (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_erase  (in_erase),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_mant   (in_mant[1]),
    .in_shift  (in_shift[1]),
    .in_clip   (in_clip),
    .in_info   (in_info),
    .out_valid (out_valid[1]),
    .out_llr   (out_llr[1]),
    .out_cand  (out_cand[1]),
    .out_info  (out_info[1])
  );

  // A hidden scale is a mantissa of 128 or more with a shift of 11 or less
  function automatic logic related(logic [7:0] mant_a, logic [4:0] shift_a, logic [7:0] mant_b, logic [4:0] shift_b);
    return (mant_a == mant_b && shift_a == shift_b) ||
           (mant_a[7] && shift_a <= 5'd11 && mant_b[7] && shift_b <= 5'd11);
  endfunction

  // The lane's own arithmetic, taken from its source by the proof script
`include "lane_functions.svh"

  function automatic logic [11:0] digits_of(logic [7:0] mant);
    logic [11:0] digits;
    for (int digit = 0; digit < 4; digit++) begin
      digits[3 * digit +: 3] = booth_digit(booth_triple(mant, digit));
    end
    return digits;
  endfunction

  always_comb begin
    assume (related(in_mant[0], in_shift[0], in_mant[1], in_shift[1]));
  end

  // out_llr is left to lane_scale, which takes the stage 6 values below
  always_comb begin
    assert (out_valid[0] == out_valid[1]);
    assert (out_cand[0] == out_cand[1]);
    assert (out_info[0] == out_info[1]);
  end

  // ==========================================================================
  // Strengthening invariants
  // ==========================================================================

  // Mantissa of each copy's stage 6 digits, loaded as the digits are
  logic [7:0] mant_6 [2];

  always_ff @(posedge clk) begin
    if (u_original.valid[5] | rst | scan_en)
      mant_6[0] <= u_original.mant_5;
    if (u_other.valid[5] | rst | scan_en)
      mant_6[1] <= u_other.mant_5;
  end

  // Points, lattice indices and clip levels are the same in both copies
  always_comb begin
    assert (u_original.valid == u_other.valid);
    assert (u_original.point_x == u_other.point_x);
    assert (u_original.point_y == u_other.point_y);
    assert (u_original.point_erase == u_other.point_erase);
    assert (u_original.negative_u == u_other.negative_u);
    assert (u_original.negative_v == u_other.negative_v);
    assert (u_original.magnitude_u == u_other.magnitude_u);
    assert (u_original.magnitude_v == u_other.magnitude_v);
    assert (u_original.square_u == u_other.square_u);
    assert (u_original.square_v == u_other.square_v);
    assert (u_original.distance == u_other.distance);
    assert (u_original.group_min_low == u_other.group_min_low);
    assert (u_original.group_min_high == u_other.group_min_high);
    assert (u_original.metric == u_other.metric);
    assert (u_original.lattice_u_2 == u_other.lattice_u_2);
    assert (u_original.lattice_v_2 == u_other.lattice_v_2);
    assert (u_original.lattice_u_3 == u_other.lattice_u_3);
    assert (u_original.lattice_v_3 == u_other.lattice_v_3);
    assert (u_original.lattice_u_4 == u_other.lattice_u_4);
    assert (u_original.lattice_v_4 == u_other.lattice_v_4);
    assert (u_original.lattice_u_5 == u_other.lattice_u_5);
    assert (u_original.lattice_v_5 == u_other.lattice_v_5);
    assert (u_original.lattice_u_6 == u_other.lattice_u_6);
    assert (u_original.lattice_v_6 == u_other.lattice_v_6);
    assert (u_original.lattice_u_7 == u_other.lattice_u_7);
    assert (u_original.lattice_v_7 == u_other.lattice_v_7);
    assert (u_original.clip_1 == u_other.clip_1);
    assert (u_original.clip_2 == u_other.clip_2);
    assert (u_original.clip_3 == u_other.clip_3);
    assert (u_original.clip_4 == u_other.clip_4);
    assert (u_original.clip_5 == u_other.clip_5);
    assert (u_original.clip_6 == u_other.clip_6);
    assert (u_original.clip_7 == u_other.clip_7);
    assert (u_original.info_1 == u_other.info_1);
    assert (u_original.info_2 == u_other.info_2);
    assert (u_original.info_3 == u_other.info_3);
    assert (u_original.info_4 == u_other.info_4);
    assert (u_original.info_5 == u_other.info_5);
    assert (u_original.info_6 == u_other.info_6);
    assert (u_original.info_7 == u_other.info_7);
  end

  // Scales of stages 1 to 6 are related
  always_comb begin
    assert (related(u_original.mant_1, u_original.shift_1, u_other.mant_1, u_other.shift_1));
    assert (related(u_original.mant_2, u_original.shift_2, u_other.mant_2, u_other.shift_2));
    assert (related(u_original.mant_3, u_original.shift_3, u_other.mant_3, u_other.shift_3));
    assert (related(u_original.mant_4, u_original.shift_4, u_other.mant_4, u_other.shift_4));
    assert (related(u_original.mant_5, u_original.shift_5, u_other.mant_5, u_other.shift_5));
    assert (related(mant_6[0], u_original.shift_6, mant_6[1], u_other.shift_6));
    assert ({u_original.digit_negative[3], u_original.digit_double[3], u_original.digit_single[3],
             u_original.digit_negative[2], u_original.digit_double[2], u_original.digit_single[2],
             u_original.digit_negative[1], u_original.digit_double[1], u_original.digit_single[1],
             u_original.digit_negative[0], u_original.digit_double[0], u_original.digit_single[0]} ==
            digits_of(mant_6[0]));
    assert ({u_other.digit_negative[3], u_other.digit_double[3], u_other.digit_single[3],
             u_other.digit_negative[2], u_other.digit_double[2], u_other.digit_single[2],
             u_other.digit_negative[1], u_other.digit_double[1], u_other.digit_single[1],
             u_other.digit_negative[0], u_other.digit_double[0], u_other.digit_single[0]} ==
            digits_of(mant_6[1]));
    assert (u_original.digit_top == mant_6[0][7]);
    assert (u_other.digit_top == mant_6[1][7]);
  end

  // Every metric is a multiple of 256, because the residuals of one point to
  // the four lattice classes differ by multiples of 128.
  always_comb begin
    for (int index = 1; index < 4; index++) begin
      assert ((u_original.magnitude_u[index][6:0] ^ {7{u_original.negative_u[index]}}) ==
              (u_original.magnitude_u[0][6:0] ^ {7{u_original.negative_u[0]}}));
      assert ((u_original.magnitude_v[index][6:0] ^ {7{u_original.negative_v[index]}}) ==
              (u_original.magnitude_v[0][6:0] ^ {7{u_original.negative_v[0]}}));
      assert (u_original.square_u[index][7:0] == u_original.square_u[0][7:0]);
      assert (u_original.square_v[index][7:0] == u_original.square_v[0][7:0]);
      assert (u_original.group_min_low[index][7:0] == u_original.group_min_low[0][7:0]);
      assert (u_original.group_min_high[index][7:0] == u_original.group_min_high[0][7:0]);
    end
    for (int coset = 1; coset < 16; coset++) begin
      assert (u_original.distance[coset][7:0] == u_original.distance[0][7:0]);
    end
    for (int index = 0; index < 4; index++) begin
      assert (u_original.metric[index][7:0] == 8'd0);
    end
  end

endmodule
