// ----------------------------------------------------------------------------
// sdm_lane.sv: DSQ128 soft demapper lane
// ----------------------------------------------------------------------------

module sdm_lane #(
  parameter int INFO_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_erase,
  input  logic [9:0]            in_x,
  input  logic [9:0]            in_y,
  input  logic [7:0]            in_mant,
  input  logic [4:0]            in_shift,
  input  logic [3:0]            in_clip,
  input  logic [INFO_WIDTH-1:0] in_info,
  output logic                  out_valid,
  output logic [19:0]           out_llr,
  output logic [47:0]           out_cand,
  output logic [INFO_WIDTH-1:0] out_info
);

  // out_valid follows in_valid by 8 cycles
  localparam int LATENCY = 8;

  // Class of each gray-coded label pair (0->0, 1->1, 3->2, 2->3)
  localparam logic [1:0] CLASS_OF_GRAY [4] = '{2'd0, 2'd1, 2'd3, 2'd2};

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [17:0] minimum(logic [17:0] first, logic [17:0] second);
    return (second < first) ? second : first;
  endfunction

  // (n + s)^2 for magnitude n and sign s
  function automatic logic [16:0] square(logic [7:0] magnitude, logic negative);
    return 17'(magnitude * magnitude) + (negative ? 17'({magnitude, 1'b1}) : 17'd0);
  endfunction

  // Radix-4 recoding of the unsigned mantissa, four signed digits and a top
  // digit of 0 or 1. The digits are registered one stage ahead of the
  // product, to keep the recoding and its fan-out off the multiplier path.
  function automatic logic [2:0] booth_triple(logic [7:0] mant, int digit);
    logic [8:0] extended;
    extended = {mant, 1'b0};
    return extended[2 * digit +: 3];
  endfunction

  // {negative, double, single} of one digit
  function automatic logic [2:0] booth_digit(logic [2:0] triple);
    logic negative;
    logic double;
    logic single;
    negative = triple[2] & ~(triple[1] & triple[0]);
    double   = (triple == 3'b011) || (triple == 3'b100);
    single   = triple[1] ^ triple[0];
    return {negative, double, single};
  endfunction

  function automatic logic signed [26:0] booth_product(logic signed [18:0] metric_value,
                                                       logic [3:0] negative, logic [3:0] single,
                                                       logic [3:0] double, logic top);
    logic signed [26:0] multiple;
    logic signed [26:0] row [5];
    logic [26:0]        correction;
    correction = '0;
    for (int digit = 0; digit < 4; digit++) begin
      multiple = single[digit] ? 27'(metric_value) : double[digit] ? 27'(metric_value) <<< 1 : 27'd0;
      row[digit] = (negative[digit] ? ~multiple : multiple) <<< (2 * digit);
      correction[2 * digit] = negative[digit];
    end
    row[4] = top ? 27'(metric_value) <<< 8 : 27'd0;
    return row[0] + row[1] + row[2] + row[3] + row[4] + $signed(correction);
  endfunction

  function automatic logic [4:0] clip(logic signed [26:0] value, logic [3:0] level);
    logic signed [26:0] limit;
    limit = $signed({23'd0, level});
    if (value > limit) begin
      return 5'(limit);
    end else if (value < -limit) begin
      return 5'(-limit);
    end else begin
      return 5'(value);
    end
  endfunction

  // ==========================================================================
  // Valid pipeline and stage clocks
  // ==========================================================================

  logic [LATENCY:0] valid;
  logic [LATENCY:1] stage_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[LATENCY:1] <= '0;
    end else begin
      valid[LATENCY:1] <= valid[LATENCY-1:0];
    end
  end

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage
    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic signed [9:0]     point_x;
  logic signed [9:0]     point_y;
  logic                  point_erase;
  logic [7:0]            mant_1;
  logic [4:0]            shift_1;
  logic [3:0]            clip_1;
  logic [INFO_WIDTH-1:0] info_1;

  // An erased point is given clip level 0, which forces its LLRs to 0
  // without carrying the erase flag down the pipeline.
  always_ff @(posedge stage_clk[1]) begin
    point_x     <= in_x;
    point_y     <= in_y;
    point_erase <= in_erase;
    mant_1      <= in_mant;
    shift_1     <= in_shift;
    clip_1      <= in_erase ? 4'd0 : in_clip;
    info_1      <= in_info;
  end

  // ==========================================================================
  // Stage 2: rotation, residuals and lattice indices
  // ==========================================================================

  logic [10:0] sum_u;
  logic [10:0] sum_v;
  logic [10:0] offset_u [4];
  logic [10:0] offset_v [4];

  assign sum_u = 11'($signed(point_x) + $signed(point_y));
  assign sum_v = 11'($signed(point_x) - $signed(point_y));

  // Only the low 11 bits of each offset are needed: bits 8:0 are the
  // residual and bits 10:9 the low bits of the lattice index.
  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      offset_u[class_index] = sum_u - 11'(64 + 128 * class_index);
      offset_v[class_index] = sum_v - 11'(128 * class_index);
    end
  end

  // The nearest line lies one above the floor index where the residual is
  // negative. The u index is also moved up two lines to undo the offset of
  // 1024 in u, which flips its bit 1.
  logic [1:0] nearest_u [4];
  logic [1:0] nearest_v [4];

  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      nearest_u[class_index] = (offset_u[class_index][10:9] + 2'(offset_u[class_index][8])) ^ 2'b10;
      nearest_v[class_index] = offset_v[class_index][10:9] + 2'(offset_v[class_index][8]);
    end
  end

  logic [7:0]            magnitude_u [4];
  logic [7:0]            magnitude_v [4];
  logic                  negative_u [4];
  logic                  negative_v [4];
  logic [1:0]            lattice_u_2 [4];
  logic [1:0]            lattice_v_2 [4];
  logic [7:0]            mant_2;
  logic [4:0]            shift_2;
  logic [3:0]            clip_2;
  logic [INFO_WIDTH-1:0] info_2;

  // Residuals are kept as sign and ones' complement magnitude, so that the
  // square needs no increment. A residual of exactly -256 stays -256: it
  // becomes magnitude 255 with the sign set, and squares to 65536.
  always_ff @(posedge stage_clk[2]) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      negative_u[class_index]  <= offset_u[class_index][8];
      negative_v[class_index]  <= offset_v[class_index][8];
      magnitude_u[class_index] <= offset_u[class_index][7:0] ^ {8{offset_u[class_index][8]}};
      magnitude_v[class_index] <= offset_v[class_index][7:0] ^ {8{offset_v[class_index][8]}};
      lattice_u_2[class_index] <= point_erase ? 2'd0 : nearest_u[class_index];
      lattice_v_2[class_index] <= point_erase ? 2'd0 : nearest_v[class_index];
    end
    mant_2  <= mant_1;
    shift_2 <= shift_1;
    clip_2  <= clip_1;
    info_2  <= info_1;
  end

  // ==========================================================================
  // Stage 3: squared residuals
  // ==========================================================================

  logic [16:0]           square_u [4];
  logic [16:0]           square_v [4];
  logic [1:0]            lattice_u_3 [4];
  logic [1:0]            lattice_v_3 [4];
  logic [7:0]            mant_3;
  logic [4:0]            shift_3;
  logic [3:0]            clip_3;
  logic [INFO_WIDTH-1:0] info_3;

  always_ff @(posedge stage_clk[3]) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      square_u[class_index]    <= square(magnitude_u[class_index], negative_u[class_index]);
      square_v[class_index]    <= square(magnitude_v[class_index], negative_v[class_index]);
      lattice_u_3[class_index] <= lattice_u_2[class_index];
      lattice_v_3[class_index] <= lattice_v_2[class_index];
    end
    mant_3  <= mant_2;
    shift_3 <= shift_2;
    clip_3  <= clip_2;
    info_3  <= info_2;
  end

  // ==========================================================================
  // Stage 4: coset distances
  // ==========================================================================

  logic [17:0]           distance [16];
  logic [1:0]            lattice_u_4 [4];
  logic [1:0]            lattice_v_4 [4];
  logic [7:0]            mant_4;
  logic [4:0]            shift_4;
  logic [3:0]            clip_4;
  logic [INFO_WIDTH-1:0] info_4;

  // Coset c sits at u class CLASS_OF_GRAY[c[1:0]], v class CLASS_OF_GRAY[c[3:2]]
  always_ff @(posedge stage_clk[4]) begin
    for (int coset = 0; coset < 16; coset++) begin
      distance[coset] <= 18'(square_u[CLASS_OF_GRAY[coset % 4]]) + 18'(square_v[CLASS_OF_GRAY[coset / 4]]);
    end
    lattice_u_4 <= lattice_u_3;
    lattice_v_4 <= lattice_v_3;
    mant_4      <= mant_3;
    shift_4     <= shift_3;
    clip_4      <= clip_3;
    info_4      <= info_3;
  end

  // ==========================================================================
  // Stage 5: partial minima
  // ==========================================================================

  // Group minima over four cosets each. A group of the low label bits fixes
  // c[1:0] and spans c[3:2], a group of the high bits fixes c[3:2] and spans
  // c[1:0]. Both halves of every bit decision are pairs of these groups.
  logic [17:0] pair_low [8];
  logic [17:0] pair_high [8];
  logic [17:0] group_low [4];
  logic [17:0] group_high [4];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      pair_low[index]  = minimum(distance[index], distance[index + 8]);
      pair_high[index] = minimum(distance[4 * (index / 2) + index % 2], distance[4 * (index / 2) + index % 2 + 2]);
    end
    for (int index = 0; index < 4; index++) begin
      group_low[index]  = minimum(pair_low[index], pair_low[index + 4]);
      group_high[index] = minimum(pair_high[2 * index], pair_high[2 * index + 1]);
    end
  end

  logic [17:0]           group_min_low [4];
  logic [17:0]           group_min_high [4];
  logic [1:0]            lattice_u_5 [4];
  logic [1:0]            lattice_v_5 [4];
  logic [7:0]            mant_5;
  logic [4:0]            shift_5;
  logic [3:0]            clip_5;
  logic [INFO_WIDTH-1:0] info_5;

  always_ff @(posedge stage_clk[5]) begin
    group_min_low  <= group_low;
    group_min_high <= group_high;
    lattice_u_5    <= lattice_u_4;
    lattice_v_5    <= lattice_v_4;
    mant_5         <= mant_4;
    shift_5        <= shift_4;
    clip_5         <= clip_4;
    info_5         <= info_4;
  end

  // ==========================================================================
  // Stage 6: bit minima, metric difference and mantissa recoding
  // ==========================================================================

  logic [17:0] best_zero [4];
  logic [17:0] best_one [4];

  // Low groups are indexed by c[1:0], high groups by c[3:2]
  always_comb begin
    best_zero[0] = minimum(group_min_low[0], group_min_low[2]);
    best_one[0]  = minimum(group_min_low[1], group_min_low[3]);
    best_zero[1] = minimum(group_min_low[0], group_min_low[1]);
    best_one[1]  = minimum(group_min_low[2], group_min_low[3]);
    best_zero[2] = minimum(group_min_high[0], group_min_high[2]);
    best_one[2]  = minimum(group_min_high[1], group_min_high[3]);
    best_zero[3] = minimum(group_min_high[0], group_min_high[1]);
    best_one[3]  = minimum(group_min_high[2], group_min_high[3]);
  end

  logic signed [18:0]    metric [4];
  logic [1:0]            lattice_u_6 [4];
  logic [1:0]            lattice_v_6 [4];
  logic [3:0]            digit_negative;
  logic [3:0]            digit_single;
  logic [3:0]            digit_double;
  logic                  digit_top;
  logic [4:0]            shift_6;
  logic [3:0]            clip_6;
  logic [INFO_WIDTH-1:0] info_6;

  always_ff @(posedge stage_clk[6]) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      metric[bit_index] <= $signed({1'b0, best_one[bit_index]}) - $signed({1'b0, best_zero[bit_index]});
    end
    lattice_u_6 <= lattice_u_5;
    lattice_v_6 <= lattice_v_5;
    for (int digit = 0; digit < 4; digit++) begin
      {digit_negative[digit], digit_double[digit], digit_single[digit]} <= booth_digit(booth_triple(mant_5, digit));
    end
    digit_top   <= mant_5[7];
    shift_6     <= shift_5;
    clip_6      <= clip_5;
    info_6      <= info_5;
  end

  // ==========================================================================
  // Stage 7: scaling product
  // ==========================================================================

  logic signed [26:0]    product [4];
  logic [1:0]            lattice_u_7 [4];
  logic [1:0]            lattice_v_7 [4];
  logic [4:0]            shift_7;
  logic [3:0]            clip_7;
  logic [INFO_WIDTH-1:0] info_7;

  always_ff @(posedge stage_clk[7]) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      product[bit_index] <= booth_product(metric[bit_index], digit_negative, digit_single, digit_double, digit_top);
    end
    lattice_u_7 <= lattice_u_6;
    lattice_v_7 <= lattice_v_6;
    shift_7     <= shift_6;
    clip_7      <= clip_6;
    info_7      <= info_6;
  end

  // ==========================================================================
  // Stage 8: shift, clip and candidates
  // ==========================================================================

  logic signed [26:0] scaled [4];
  logic [4:0]         llr [4];
  logic [47:0]        cand;

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      scaled[bit_index] = product[bit_index] >>> shift_7;
      llr[bit_index]    = clip(scaled[bit_index], clip_7);
    end
    for (int coset = 0; coset < 16; coset++) begin
      cand[3 * coset]     = lattice_u_7[CLASS_OF_GRAY[coset % 4]][0];
      cand[3 * coset + 1] = lattice_u_7[CLASS_OF_GRAY[coset % 4]][1] ^ lattice_v_7[CLASS_OF_GRAY[coset / 4]][1];
      cand[3 * coset + 2] = lattice_v_7[CLASS_OF_GRAY[coset / 4]][0];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    out_llr  <= {llr[3], llr[2], llr[1], llr[0]};
    out_cand <= cand;
    out_info <= info_7;
  end

  assign out_valid = valid[LATENCY];

endmodule
