// ----------------------------------------------------------------------------
// sdm_tb_pkg.sv: scoreboard arithmetic and types for sdm_tb
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

package sdm_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int FRAME_BEATS    = 128;
  localparam int FRAME_POINTS   = 512;
  localparam int LLR_BEATS      = 32;
  localparam int FIFO_VARIANTS    = 8;

  localparam logic [7:0] ADDR_CONFIG   = 8'h00;
  localparam logic [7:0] ADDR_NOISE_TC = 8'h04;
  localparam logic [7:0] ADDR_COMMAND  = 8'h08;
  localparam logic [7:0] ADDR_STATUS   = 8'h0C;
  localparam logic [7:0] ADDR_FRAMES   = 8'h10;
  localparam logic [7:0] ADDR_DROPS    = 8'h14;
  localparam logic [7:0] ADDR_OVERRUNS = 8'h18;
  localparam logic [7:0] ADDR_STALES   = 8'h1C;
  localparam logic [7:0] ADDR_SHORTS   = 8'h20;
  localparam logic [7:0] ADDR_LONGS    = 8'h24;
  localparam logic [7:0] ADDR_EXPIRED  = 8'h28;
  localparam logic [7:0] ADDR_NOISE0   = 8'h30;

  localparam logic [31:0] CONFIG_RESET   = 32'h0000_000F;
  localparam logic [31:0] NOISE_TC_RESET = 32'h0000_6666;
  localparam logic [23:0] ESTIMATE_RESET = 24'h80_0000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register numbers of the core model
  localparam int REG_STATUS   = 0;
  localparam int REG_FRAMES   = 1;
  localparam int REG_DROPS    = 2;
  localparam int REG_OVERRUNS = 3;
  localparam int REG_STALES   = 4;
  localparam int REG_SHORTS   = 5;
  localparam int REG_LONGS    = 6;
  localparam int REG_EXPIRED  = 7;
  localparam int REG_NOISE0   = 8;
  localparam int CORE_REGS    = 12;

  // sticky bits of STATUS
  localparam int BIT_OVERRUN    = 0;
  localparam int BIT_LOST       = 1;
  localparam int BIT_DROP       = 2;
  localparam int BIT_STALE      = 3;
  localparam int BIT_SHORT      = 4;
  localparam int BIT_LONG       = 5;
  localparam int BIT_EXPIRED    = 6;
  localparam int BIT_CORE_RESET = 8;
  localparam int STICKY_BITS    = 32'h7F;

  // state of an expired frame's decoded frame at the claim
  localparam int CLAIM_NOT_STARTED = 1;
  localparam int CLAIM_STARTED     = 2;
  localparam int CLAIM_ENDED       = 3;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that both simulators draw the same
  // stimulus for a seed, whatever they do with $urandom.
  class bench_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Modulo slicer
  // --------------------------------------------------------------------------

  function automatic int folded(logic [11:0] sample);
    return int'(signed'(sample[9:0]));
  endfunction

  function automatic int decision(logic [11:0] sample);
    int f;
    f = folded(sample);
    return ((f >>> 6) * 64) + 32;
  endfunction

  function automatic logic [5:0] slicer_error(logic [11:0] sample);
    int error;
    error = folded(sample) - decision(sample);
    return error[5:0];
  endfunction

  function automatic logic [47:0] beat_errors(logic [95:0] beat);
    logic [47:0] errors;
    for (int index = 0; index < 8; index++) begin
      errors[6*index +: 6] = slicer_error(beat[12*index +: 12]);
    end
    return errors;
  endfunction

  // --------------------------------------------------------------------------
  // Noise estimator and reciprocal table
  // --------------------------------------------------------------------------

  function automatic logic [23:0] estimate_update(logic [23:0] accumulator, int k,
                                                  logic [5:0] e0, logic [5:0] e1);
    longint s;
    longint difference;
    longint sum;
    s = longint'(signed'(e0)) * longint'(signed'(e0)) + longint'(signed'(e1)) * longint'(signed'(e1));
    difference = (s <<< 12) - longint'(accumulator);
    sum = longint'(accumulator) + (difference >>> k);
    return sum[23:0];
  endfunction

  function automatic int recip(int u);
    case (u)
      0:       return 241;
      1:       return 216;
      2:       return 195;
      3:       return 178;
      4:       return 164;
      5:       return 152;
      6:       return 141;
      default: return 132;
    endcase
  endfunction

  function automatic void scale_of_mean(logic [15:0] mean, output int r, output int h);
    int e;
    int m;
    e = (mean == 16'd0) ? 1 : int'(mean);
    m = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (e[bit_index]) m = bit_index;
    end
    r = recip(((e << 3) >> m) & 7);
    h = m + 5;
  endfunction

  // --------------------------------------------------------------------------
  // Labels and demapper
  // --------------------------------------------------------------------------

  function automatic logic [1:0] gray2(int value);
    case (value & 3)
      0:       return 2'b00;
      1:       return 2'b01;
      2:       return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // label {w, c} of the PAM16 level pair (64i - 480, 64j - 480), i + j even
  function automatic logic [6:0] point_label(int i, int j);
    int a;
    int b;
    int g;
    int h;
    logic [2:0] w;
    logic [3:0] c;
    a = (i + j) / 2;
    b = (i - j) / 2;
    g = a >>> 2;
    h = b >>> 2;
    c = {gray2(b), gray2(a)};
    w[0] = g[0];
    w[1] = g[1] ^ h[1];
    w[2] = h[0];
    return {w, c};
  endfunction

  function automatic void demap(logic [11:0] x, logic [11:0] y, int mantissa, int shift, int clip,
                                output logic [19:0] llrs, output logic [47:0] candidates);
    int u;
    int v;
    int distance [16];
    int best [4][2];
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      best[bit_index][0] = 32'h7FFF_FFFF;
      best[bit_index][1] = 32'h7FFF_FFFF;
    end

    // distances and candidates per coset
    u = folded(x) + folded(y);
    v = folded(x) - folded(y);
    for (int a0 = 0; a0 < 4; a0++) begin
      for (int b0 = 0; b0 < 4; b0++) begin
        int tu;
        int tv;
        int ru;
        int rv;
        int g;
        int h;
        logic [3:0] c;
        tu = u - 64 - 128 * a0;
        tv = v - 128 * b0;
        ru = int'(signed'(tu[8:0]));
        rv = int'(signed'(tv[8:0]));
        g = ((tu - ru) >>> 9) + 2;
        h = (tv - rv) >>> 9;
        c = {gray2(b0), gray2(a0)};
        distance[c] = ru * ru + rv * rv;
        candidates[3*c]     = g[0];
        candidates[3*c + 1] = g[1] ^ h[1];
        candidates[3*c + 2] = h[0];
      end
    end

    // max-log LLR per coded bit
    for (int c = 0; c < 16; c++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (distance[c] < best[bit_index][c[bit_index]]) best[bit_index][c[bit_index]] = distance[c];
      end
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      longint product;
      longint quotient;
      product = longint'(best[bit_index][1] - best[bit_index][0]) * longint'(mantissa);
      quotient = product >>> shift;
      if (quotient > clip) quotient = clip;
      if (quotient < -clip) quotient = -clip;
      llrs[5*bit_index +: 5] = quotient[4:0];
    end
  endfunction

  function automatic logic [6:0] resolved_label(logic [47:0] candidates, logic [3:0] c);
    return {candidates[3*c +: 3], c};
  endfunction

  // --------------------------------------------------------------------------
  // Frame record
  // --------------------------------------------------------------------------

  // One admitted frame as the scoreboard predicts it. The erasure mask holds
  // one bit per timing variant of the point FIFO.
  class frame_record;
    int         number;
    int         buffer;
    int         slot;
    int         clip;
    logic [19:0] llrs [FRAME_POINTS];
    logic [47:0] candidates [FRAME_POINTS];
    logic [FIFO_VARIANTS-1:0] erased [FRAME_BEATS];

    // port history of the frame and its slot
    longint     admit_edge;
    longint     decoded_edge;
    longint     decoded_end_edge;
    longint     end_edge;
    bit         ended;

    // After its claim an expired frame may switch to labels 0 at any even
    // point, so each timing variant keeps both readings until one fails.
    bit         expired;
    int         claim_state;
    bit         blank_passed;
    longint     claim_edge;
    int         zero_point;
    logic [FIFO_VARIANTS-1:0] may_match;
    logic [FIFO_VARIANTS-1:0] may_zero;

    function new(int number, int buffer, int slot, int clip);
      this.number = number;
      this.buffer = buffer;
      this.slot = slot;
      this.clip = clip;
      this.admit_edge = -1;
      this.decoded_edge = -1;
      this.decoded_end_edge = -1;
      this.end_edge = -1;
      this.ended = 1'b0;
      this.expired = 1'b0;
      this.claim_state = 0;
      this.blank_passed = 1'b0;
      this.claim_edge = -1;
      this.zero_point = FRAME_POINTS;
      this.may_match = '1;
      this.may_zero = '0;
      for (int beat = 0; beat < FRAME_BEATS; beat++) erased[beat] = '0;
      for (int point = 0; point < FRAME_POINTS; point++) begin
        llrs[point] = '0;
        candidates[point] = '0;
      end
    endfunction

    function logic [19:0] point_llrs(int point, int variant);
      return erased[point / 4][variant] ? 20'd0 : llrs[point];
    endfunction

    function logic [47:0] point_candidates(int point, int variant);
      return erased[point / 4][variant] ? 48'd0 : candidates[point];
    endfunction

    function logic [319:0] expected_llrs(int beat, int variant);
      logic [319:0] data;
      for (int bank = 0; bank < 16; bank++) data[20*bank +: 20] = point_llrs(16 * beat + bank, variant);
      return data;
    endfunction

    function logic [27:0] expected_labels(int beat, logic [15:0] cosets, int variant);
      logic [27:0] labels;
      for (int pair = 0; pair < 4; pair++) begin
        labels[7*pair +: 7] = resolved_label(point_candidates(4 * beat + pair, variant), cosets[4*pair +: 4]);
      end
      return labels;
    endfunction
  endclass

  // expected PCS beat: four points of one input beat and their decoded
  // cosets, or a beat of labels 0 after an expiry
  class label_entry;
    frame_record record;
    int          beat;
    logic [15:0] cosets;
    bit          blank;

    function new(frame_record record, int beat, logic [15:0] cosets, bit blank = 1'b0);
      this.record = record;
      this.beat = beat;
      this.cosets = cosets;
      this.blank = blank;
    endfunction
  endclass

  // decoded frame as the decoder model will return it
  class decoded_frame;
    logic [1:0]  tag;
    int          beats;
    int          last_beat;
    longint      release_edge;
    longint      final_edge;
    bit          open_end;
    bit          pause_after;
    logic [63:0] bits [64];

    function new(logic [1:0] tag, int beats);
      this.tag = tag;
      this.beats = beats;
      this.last_beat = beats - 1;
      this.release_edge = 0;
      this.final_edge = 0;
      this.open_end = 1'b0;
      this.pause_after = 1'b0;
      for (int beat = 0; beat < 64; beat++) bits[beat] = '0;
    endfunction
  endclass

endpackage
