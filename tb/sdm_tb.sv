// ----------------------------------------------------------------------------
// sdm_tb.sv: self-checking top-level testbench of sdm
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module sdm_tb;

  import sdm_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int K_LLR            = 20;
  localparam int K_BIT            = 35;

  localparam int ERR_LATENCY      = 2;
  localparam int ERR_LATENCY_MAX  = 5;
  localparam int HISTORY          = 2048;
  localparam int CORE_READ_SLACK  = 16;
  localparam int ERROR_LIMIT      = 40;
  localparam int POINT_RECORDS    = 8192;
  localparam int ESTIMATE_RECORDS = 8192;
  localparam int FRAME_RECORDS    = 832;

  localparam int CADENCE_WORKLOAD = 0;
  localparam int CADENCE_EVERY2   = 1;
  localparam int CADENCE_EVERY3   = 2;
  localparam int CADENCE_RANDOM   = 3;
  localparam int CADENCE_BURST    = 4;

  localparam int ACTION_NORMAL    = 0;
  localparam int ACTION_LOSE      = 1;
  localparam int ACTION_REPEAT    = 2;
  localparam int ACTION_SHORT     = 3;
  localparam int ACTION_LONG      = 4;
  localparam int ACTION_HOLD      = 5;
  localparam int ACTION_PARTIAL   = 6;
  localparam int ACTION_LATE      = 7;

  localparam int PAIR_NOISY       = 0;
  localparam int PAIR_EXACT       = 1;
  localparam int PAIR_WORST       = 2;
  localparam int PAIR_LOW         = 3;

  // Every nonzero D1 - D0 is a multiple of 256, so below this leading-one
  // position an LLR that is not 0 is always clipped and the scale is hidden.
  localparam int SCALE_VISIBLE    = 7;

  string  test_name      = "workload";
  int     seed           = 1;
  real    period_ns      = 0.869565;
  real    beat_cycles    = 2.875;
  int     frame_period   = 368;
  longint watchdog_edges = 20000;
  int     errors         = 0;
  int     notes          = 0;

  logic [31:0] config_value   = CONFIG_RESET;
  logic [31:0] noise_tc_value = NOISE_TC_RESET;

  bench_random rng_eq;
  bench_random rng_decoder;
  bench_random rng_pcs;
  bench_random rng_axi;
  bench_random rng_test;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  longint       cycle = 0;

  logic         eq_valid = 1'b0;
  logic [95:0]  eq_sample = '0;
  logic         err_valid;
  logic [47:0]  err_data;

  logic         dec_llr_valid;
  logic         dec_llr_ready = 1'b0;
  logic [319:0] dec_llr_data;
  logic         dec_llr_last;
  logic [1:0]   dec_llr_tag;

  logic         dec_bit_valid = 1'b0;
  logic         dec_bit_ready;
  logic [63:0]  dec_bit_data = '0;
  logic         dec_bit_last = 1'b0;
  logic [1:0]   dec_bit_tag = '0;

  logic         pcs_valid;
  logic         pcs_ready = 1'b0;
  logic [27:0]  pcs_label;
  logic         pcs_last;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sdm dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .eq_valid      (eq_valid),
    .eq_sample     (eq_sample),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_ready (dec_llr_ready),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_last  (dec_llr_last),
    .dec_llr_tag   (dec_llr_tag),
    .dec_bit_valid (dec_bit_valid),
    .dec_bit_ready (dec_bit_ready),
    .dec_bit_data  (dec_bit_data),
    .dec_bit_last  (dec_bit_last),
    .dec_bit_tag   (dec_bit_tag),
    .pcs_valid     (pcs_valid),
    .pcs_ready     (pcs_ready),
    .pcs_label     (pcs_label),
    .pcs_last      (pcs_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Edges are placed on absolute times so that the mean period is exact at
  // any simulator precision. aclk toggles on every rising clk edge.
  task automatic run_clocks();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      cycle = cycle + 1;
      aclk = ~aclk;
      clk = 1'b1;
      if (cycle > watchdog_edges) begin
        $display("BENCH FAIL watchdog: %0d clk edges without an end", cycle);
        $error("watchdog");
        $finish;
      end
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    notes++;
    $display("note %0.3f ns edge %0d: %s", $realtime, cycle, message);
  endfunction

  // Test code acts a picosecond after an edge, so that every simulator
  // samples its inputs at the following edge and sees the scoreboard's
  // view of the edge just passed.
  task automatic step_clk();
    @(posedge clk);
    #0.001;
  endtask

  task automatic step_aclk();
    @(posedge aclk);
    #0.001;
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  logic [127:0] point_vectors    [POINT_RECORDS];
  logic [63:0]  estimate_vectors [ESTIMATE_RECORDS];
  logic [319:0] frame_vectors    [FRAME_RECORDS];

  task automatic check_point_vectors();
    int records;
    int mismatches;
    records = 0;
    mismatches = 0;
    for (int index = 0; index < POINT_RECORDS; index++) point_vectors[index] = '1;
    $readmemh("tests/cases/model_points.hex", point_vectors);

    for (int index = 0; index < POINT_RECORDS; index++) begin
      logic [127:0] record;
      logic [19:0]  llrs;
      logic [47:0]  candidates;
      int           r;
      int           h;
      record = point_vectors[index];
      if (record[83:80] !== 4'd0) break;
      records++;
      scale_of_mean(record[103:88], r, h);
      demap(record[127:116], record[115:104], r, h, int'(record[87:84]), llrs, candidates);
      if (slicer_error(record[127:116]) !== record[79:74] || slicer_error(record[115:104]) !== record[73:68] ||
          llrs !== record[67:48] || candidates !== record[47:0]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("model_points record %0d: bench gives llr %h cand %h, model %h %h",
                         index, llrs, candidates, record[67:48], record[47:0]));
        end
      end
    end
    if (records == 0) fail("model_points.hex missing or empty");
    if (mismatches > 0) fail($sformatf("%0d of %0d model points differ from the bench", mismatches, records));
    $display("reference: %0d demapper points", records);
  endtask

  task automatic check_estimate_vectors();
    int records;
    int mismatches;
    records = 0;
    mismatches = 0;
    for (int index = 0; index < ESTIMATE_RECORDS; index++) estimate_vectors[index] = '1;
    $readmemh("tests/cases/model_estimator.hex", estimate_vectors);

    for (int index = 0; index < ESTIMATE_RECORDS; index++) begin
      logic [63:0] record;
      record = estimate_vectors[index];
      if (record === '1 || $isunknown(record)) break;
      records++;
      if (estimate_update(record[47:24], int'(record[63:60]), record[59:54], record[53:48]) !== record[23:0]) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("model_estimator record %0d differs from the bench", index));
      end
    end
    if (records == 0) fail("model_estimator.hex missing or empty");
    $display("reference: %0d estimator steps", records);
  endtask

  // The frame file is the first frame after a core reset with the reset
  // configuration, so the bench replays it through its own arithmetic.
  task automatic check_frame_vectors();
    logic [23:0]  accumulator [4];
    logic [19:0]  llrs [FRAME_POINTS];
    logic [47:0]  candidates [FRAME_POINTS];
    int           mismatches;
    mismatches = 0;
    for (int index = 0; index < FRAME_RECORDS; index++) frame_vectors[index] = '1;
    $readmemh("tests/cases/model_frame.hex", frame_vectors);
    if (frame_vectors[0] === '1 || frame_vectors[FRAME_RECORDS-1] === '1) begin
      fail("model_frame.hex missing or short");
      return;
    end

    // points
    for (int pair = 0; pair < 4; pair++) accumulator[pair] = ESTIMATE_RESET;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      logic [95:0] samples;
      samples = frame_vectors[beat][95:0];
      for (int pair = 0; pair < 4; pair++) begin
        int r;
        int h;
        int point;
        point = 4 * beat + pair;
        scale_of_mean(accumulator[pair][23:8], r, h);
        demap(samples[24*pair +: 12], samples[24*pair + 12 +: 12], r, h, 15, llrs[point], candidates[point]);
        accumulator[pair] = estimate_update(accumulator[pair], 6, slicer_error(samples[24*pair +: 12]),
                                            slicer_error(samples[24*pair + 12 +: 12]));
        if (candidates[point] !== frame_vectors[160 + point][47:0]) mismatches++;
      end
    end

    // LLR beats
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      logic [319:0] data;
      for (int bank = 0; bank < 16; bank++) data[20*bank +: 20] = llrs[16 * beat + bank];
      if (data !== frame_vectors[128 + beat]) mismatches++;
    end

    // labels from the file's decoded bits
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      logic [63:0] bits;
      logic [27:0] labels;
      bits = frame_vectors[672 + beat / 4][63:0];
      for (int pair = 0; pair < 4; pair++) begin
        labels[7*pair +: 7] = resolved_label(candidates[4 * beat + pair], bits[16 * (beat % 4) + 4 * pair +: 4]);
      end
      if ({(beat == FRAME_BEATS - 1), labels} !== frame_vectors[704 + beat][28:0]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("model_frame.hex: %0d records differ from the bench", mismatches));
    $display("reference: one frame, %0d records", FRAME_RECORDS);
  endtask

  // Every point and its modulo images must resolve to its own label.
  task automatic check_labeling();
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (((i + j) % 2) != 0) continue;
        for (int shift = -1; shift <= 1; shift++) begin
          logic [6:0]  label;
          logic [11:0] x;
          logic [11:0] y;
          logic [19:0] llrs;
          logic [47:0] candidates;
          int          value;
          label = point_label(i, j);
          value = 64 * i - 480 + 1024 * shift;
          x = value[11:0];
          value = 64 * j - 480 - 1024 * shift;
          y = value[11:0];
          demap(x, y, 241, 5, 15, llrs, candidates);
          if (resolved_label(candidates, label[3:0]) !== label) mismatches++;
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (llrs[5*bit_index + 4] !== label[bit_index]) mismatches++;
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("labeling: %0d noiseless points do not resolve to their labels", mismatches));
  endtask

  // ==========================================================================
  // Equalizer beats
  // ==========================================================================

  int          noise_amplitude = 20;
  int          pair_mode [4] = '{PAIR_NOISY, PAIR_NOISY, PAIR_NOISY, PAIR_NOISY};
  logic [95:0] preset_beats [$];
  bit          eq_stop = 1'b0;
  bit          eq_busy = 1'b0;
  longint      last_beat_edge = -10;

  function automatic logic [11:0] place_sample(int value);
    int shifted;
    shifted = value + 1024 * rng_eq.between(-2, 1);
    if (shifted < -2048 || shifted > 2047) shifted = value;
    if (shifted < -2048) shifted = -2048;
    if (shifted > 2047) shifted = 2047;
    return shifted[11:0];
  endfunction

  function automatic logic [95:0] next_beat();
    logic [95:0] beat;
    if (preset_beats.size() > 0) return preset_beats.pop_front();
    for (int pair = 0; pair < 4; pair++) begin
      int i;
      int j;
      i = rng_eq.below(16);
      j = (rng_eq.below(16) & 14) | (i & 1);
      case (pair_mode[pair])
        PAIR_EXACT: begin
          beat[24*pair +: 12]      = place_sample(64 * i - 480);
          beat[24*pair + 12 +: 12] = place_sample(64 * j - 480);
        end
        PAIR_WORST: begin
          beat[24*pair +: 12]      = place_sample(64 * i - 512);
          beat[24*pair + 12 +: 12] = place_sample(64 * j - 512);
        end
        PAIR_LOW: beat[24*pair +: 24] = low_noise_point(pair);
        default: begin
          beat[24*pair +: 12]      = place_sample(64 * i - 480 + rng_eq.between(-noise_amplitude, noise_amplitude));
          beat[24*pair + 12 +: 12] = place_sample(64 * j - 480 + rng_eq.between(-noise_amplitude, noise_amplitude));
        end
      endcase
    end
    return beat;
  endfunction

  function automatic longint beat_offset(int number, int cadence, ref longint random_offset);
    case (cadence)
      CADENCE_EVERY2: return 2 * number;
      CADENCE_EVERY3: return 3 * number;
      CADENCE_BURST:  return number;
      CADENCE_RANDOM: begin
        if (number > 0) random_offset = random_offset + rng_eq.between(2, 5);
        return random_offset;
      end
      default:        return longint'($floor(number * beat_cycles + 1.0e-6));
    endcase
  endfunction

  // Call just after a rising clk edge. The first beat is sampled at the next
  // edge, or two cycles after the previous beat outside a burst, and eq_stop
  // ends the stream early.
  task automatic send_beats(int count, int cadence);
    longint first_edge;
    longint random_offset;
    first_edge = cycle + 1;
    if (cadence != CADENCE_BURST && first_edge < last_beat_edge + 2) first_edge = last_beat_edge + 2;
    random_offset = 0;
    eq_busy = 1'b1;
    for (int number = 0; number < count; number++) begin
      longint target;
      target = first_edge + beat_offset(number, cadence, random_offset);
      while (cycle + 1 < target && !eq_stop) begin
        eq_valid <= 1'b0;
        step_clk();
      end
      if (eq_stop) break;
      eq_valid <= 1'b1;
      eq_sample <= next_beat();
      last_beat_edge = cycle + 1;
      step_clk();
    end
    eq_valid <= 1'b0;
    eq_busy = 1'b0;
  endtask

  // ==========================================================================
  // Core scoreboard
  // ==========================================================================

  logic [2:0]  core_samples = 3'b000;
  bit          core_held = 1'b1;
  bit          core_held_last = 1'b1;
  bit          core_judging = 1'b0;
  longint      core_reset_edge = -100;
  longint      core_rise_edge = -100;
  longint      core_release_edge = 0;

  // framing and estimator
  int          frame_position = 0;
  int          slips_pending = 0;
  int          frame_clip = 15;
  int          frame_k [4] = '{6, 6, 6, 6};
  logic [23:0] accumulator [4];
  frame_record writing_record;

  // rings and stores
  int          admitted_count = 0;
  bit          buffer_busy [2];
  bit          slot_waiting [4];
  longint      slot_waiting_edge [4];
  frame_record slot_record [4];
  frame_record waiting_record [4];
  frame_record llr_queue [$];
  int          llr_beat = 0;
  label_entry  label_queue [$];
  bit          pcs_mid_frame = 1'b0;

  // slot claims and expired frames still to be sent as blank frames
  frame_record claim_records [$];
  longint      claim_edges [$];
  frame_record blank_queue [$];
  frame_record admitted_records [$];

  // decoded frame at the port
  bit          bits_active = 1'b0;
  bit          bits_resolving = 1'b0;
  int          bits_beat = 0;
  longint      first_decoded_edge = -1;
  longint      decoded_start_edge = -1;
  frame_record bits_record;

  // point FIFO timing variants
  longint      fifo_last_done = 0;
  longint      fifo_free [FIFO_VARIANTS][$];
  int          fifo_attached [FIFO_VARIANTS];
  logic [FIFO_VARIANTS-1:0] variants_alive = '1;

  // slicer errors
  longint      err_edges [$];
  logic [47:0] err_expected [$];

  // registers of the core and their history
  int          core_model [FIFO_VARIANTS][CORE_REGS];
  int          core_history [HISTORY][FIFO_VARIANTS][CORE_REGS];

  // totals for the report
  int          total_admitted = 0;
  int          total_dropped = 0;
  int          total_expired = 0;
  int          total_blank = 0;
  int          total_closed = 0;
  int          blanks_overtaken = 0;
  int          total_llr_beats = 0;
  int          total_label_beats = 0;
  int          total_erased [FIFO_VARIANTS];
  real         llr_last_times [$];
  bit          compare_frame_file = 1'b0;

  // reach of the scale, erasures and decoded order
  bit          scale_reached [16];
  bit          scale_shown [16];
  bit          low_kick [4];
  bit [3:0]    crossing_slots [FIFO_VARIANTS];
  int          dropped_erasures = 0;
  bit [3:0]    overtaking_slots = '0;

  // output samples of the previous edge, for the hold rule
  logic         last_llr_valid = 1'b0;
  logic         last_llr_ready = 1'b0;
  logic [319:0] last_llr_data = '0;
  logic         last_llr_last = 1'b0;
  logic [1:0]   last_llr_tag = '0;
  logic         last_pcs_valid = 1'b0;
  logic         last_pcs_ready = 1'b0;
  logic [27:0]  last_pcs_label = '0;
  logic         last_pcs_last = 1'b0;
  logic         last_bit_ready = 1'b0;
  int           bits_after_fall = 0;

  // Exact levels, off the lattice three times in four, with an offset on x
  // while the estimate is at positions 7 to 12, where an LLR step of 256 in
  // D1 - D0 stays below the clip. A pair whose estimate reaches 0 is driven
  // to the largest error until it stands at position 14 or 15 again.
  function automatic logic [23:0] low_noise_point(int pair);
    logic [15:0] mean;
    int r;
    int h;
    int i;
    int j;
    int offset;
    mean = accumulator[pair][23:8];
    scale_of_mean(mean, r, h);
    if (mean == 0) low_kick[pair] = 1'b1;
    else if (h - 5 >= 14) low_kick[pair] = 1'b0;
    i = rng_eq.below(16);
    j = rng_eq.below(16);
    if (low_kick[pair]) return {place_sample(64 * j - 512), place_sample(64 * i - 512)};

    if (rng_eq.chance(75)) j = (j & 14) | (~i & 1);
    else j = (j & 14) | (i & 1);
    case (h - 5)
      7, 8:    offset = 1;
      9:       offset = rng_eq.between(1, 3);
      10:      offset = rng_eq.between(2, 4);
      11:      offset = rng_eq.between(3, 6);
      12:      offset = rng_eq.between(5, 10);
      default: offset = 0;
    endcase
    if (rng_eq.chance(50)) offset = -offset;
    return {place_sample(64 * j - 480), place_sample(64 * i - 480 + offset)};
  endfunction

  function automatic void note_scale(int position, logic [19:0] llrs);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      int value;
      value = int'(signed'(llrs[5*bit_index +: 5]));
      if (value < frame_clip && value > -frame_clip) begin
        scale_reached[position] = 1'b1;
        if (value != 0) scale_shown[position] = 1'b1;
      end
    end
  endfunction

  function automatic void count_event(int register, int status_bit = -1);
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      if (core_model[variant][register] < 16'hFFFF) core_model[variant][register]++;
      if (status_bit >= 0) core_model[variant][REG_STATUS] |= (1 << status_bit);
    end
  endfunction

  function automatic void clear_counters();
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      for (int register = REG_FRAMES; register <= REG_EXPIRED; register++) core_model[variant][register] = 0;
    end
  endfunction

  function automatic void scoreboard_reset();
    frame_position = 0;
    slips_pending = 0;
    frame_clip = config_value & 15;
    for (int pair = 0; pair < 4; pair++) begin
      frame_k[pair] = (noise_tc_value >> (4 * pair)) & 15;
      accumulator[pair] = ESTIMATE_RESET;
    end
    writing_record = null;
    admitted_count = 0;
    for (int buffer = 0; buffer < 2; buffer++) buffer_busy[buffer] = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_waiting[slot] = 1'b0;
      slot_record[slot] = null;
      waiting_record[slot] = null;
    end
    llr_queue.delete();
    llr_beat = 0;
    label_queue.delete();
    pcs_mid_frame = 1'b0;
    claim_records.delete();
    claim_edges.delete();
    blank_queue.delete();
    admitted_records.delete();
    bits_active = 1'b0;
    bits_resolving = 1'b0;
    bits_beat = 0;
    first_decoded_edge = -1;
    fifo_last_done = 0;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      fifo_free[variant].delete();
      fifo_attached[variant] = 0;
      for (int register = 0; register < CORE_REGS; register++) core_model[variant][register] = 0;
    end
    while (err_edges.size() > 0 && err_edges[err_edges.size() - 1] >= cycle - ERR_LATENCY) begin
      void'(err_edges.pop_back());
      void'(err_expected.pop_back());
    end
  endfunction

  // Every beat, real or erased, takes the two lanes for two cycles. An entry
  // is held until its own points and the erased beats waiting behind it
  // have been issued. The cycle in which a held entry stops counting is not
  // fixed at the ports, so the bench follows eight offsets of it and
  // requires that one of them explains every output of the run.
  function automatic logic [FIFO_VARIANTS-1:0] fifo_arrival(longint sample_edge);
    logic [FIFO_VARIANTS-1:0] erased;
    longint start;
    start = (sample_edge + 1 > fifo_last_done) ? sample_edge + 1 : fifo_last_done;
    fifo_last_done = start + 2;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      longint threshold;
      int last;
      threshold = sample_edge + variant - 6;
      while (fifo_free[variant].size() > 0 && fifo_free[variant][0] <= threshold) begin
        void'(fifo_free[variant].pop_front());
      end
      erased[variant] = fifo_free[variant].size() >= 4;
      if (erased[variant]) begin
        last = fifo_free[variant].size() - 1;
        fifo_free[variant][last] = fifo_last_done;
        fifo_attached[variant]++;
        if (fifo_attached[variant] > 127 && variants_alive[variant]) begin
          fail("a beat beyond 127 erasures would be lost, which the bench does not follow");
        end
      end else begin
        fifo_free[variant].push_back(fifo_last_done);
        fifo_attached[variant] = 0;
      end
    end
    return erased;
  endfunction

  function automatic void start_frame();
    int buffer;
    int slot;
    buffer = admitted_count % 2;
    slot = admitted_count % 4;
    frame_clip = config_value & 15;
    for (int pair = 0; pair < 4; pair++) frame_k[pair] = (noise_tc_value >> (4 * pair)) & 15;
    if (!buffer_busy[buffer]) begin
      writing_record = new(admitted_count, buffer, slot, frame_clip);
      writing_record.admit_edge = cycle;
      buffer_busy[buffer] = 1'b1;
      if (slot_record[slot] != null) begin
        claim_records.push_back(slot_record[slot]);
        claim_edges.push_back(cycle + 2);
      end
      slot_record[slot] = writing_record;
      admitted_records.push_back(writing_record);
      llr_queue.push_back(writing_record);
      admitted_count++;
      total_admitted++;
      count_event(REG_FRAMES);
    end else begin
      writing_record = null;
      total_dropped++;
      count_event(REG_DROPS, BIT_DROP);
    end
  endfunction

  function automatic void take_beat(longint sample_edge, logic [95:0] samples);
    bit discarded;
    logic [FIFO_VARIANTS-1:0] erased;

    // slicer
    err_edges.push_back(sample_edge);
    err_expected.push_back(beat_errors(samples));

    // framing
    discarded = slips_pending > 0;
    if (discarded) begin
      slips_pending--;
    end else begin
      if (frame_position == 0) start_frame();
      erased = fifo_arrival(sample_edge);
      for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
        if (erased[variant]) begin
          if (core_model[variant][REG_OVERRUNS] < 16'hFFFF) core_model[variant][REG_OVERRUNS]++;
          core_model[variant][REG_STATUS] |= (1 << BIT_OVERRUN);
          total_erased[variant]++;
          if (writing_record == null) dropped_erasures++;
          else if (frame_position < 4) crossing_slots[variant][writing_record.slot] = 1'b1;
        end
      end
    end

    // points, then the estimator
    for (int pair = 0; pair < 4; pair++) begin
      logic [11:0] x;
      logic [11:0] y;
      x = samples[24*pair +: 12];
      y = samples[24*pair + 12 +: 12];
      if (!discarded && writing_record != null) begin
        int r;
        int h;
        int point;
        point = 4 * frame_position + pair;
        scale_of_mean(accumulator[pair][23:8], r, h);
        demap(x, y, r, h, frame_clip, writing_record.llrs[point], writing_record.candidates[point]);
        if (erased == '0) note_scale(h - 5, writing_record.llrs[point]);
      end
      accumulator[pair] = estimate_update(accumulator[pair], frame_k[pair], slicer_error(x), slicer_error(y));
    end
    if (!discarded) begin
      if (writing_record != null) writing_record.erased[frame_position] = erased;
      frame_position = (frame_position + 1) % FRAME_BEATS;
    end
  endfunction

  function automatic void check_err();
    if (err_valid === 1'b1) begin
      if (err_edges.size() == 0) begin
        fail($sformatf("err beat %h with no equalizer beat behind it", err_data));
      end else begin
        longint sample_edge;
        logic [47:0] expected;
        int latency;
        sample_edge = err_edges.pop_front();
        expected = err_expected.pop_front();
        latency = int'(cycle - 1 - sample_edge);
        assert (latency <= ERR_LATENCY_MAX)
          else fail($sformatf("slicer error latency %0d cycles exceeds %0d", latency, ERR_LATENCY_MAX));
        if (latency != ERR_LATENCY) fail($sformatf("err of the beat sampled at edge %0d came after %0d cycles, not %0d",
                                                   sample_edge, latency, ERR_LATENCY));
        if (err_data !== expected) fail($sformatf("err_data %h, expected %h (beat at edge %0d)", err_data, expected, sample_edge));
      end
    end else if (err_valid !== 1'b0) begin
      fail("err_valid unknown");
    end else if (err_edges.size() > 0 && cycle - 1 - err_edges[0] > ERR_LATENCY_MAX) begin
      assert (0) else fail($sformatf("no err within %0d cycles of the beat sampled at edge %0d", ERR_LATENCY_MAX, err_edges[0]));
      void'(err_edges.pop_front());
      void'(err_expected.pop_front());
    end
  endfunction

  function automatic void check_llr_beat();
    frame_record record;
    logic [FIFO_VARIANTS-1:0] matching;
    int beat;
    if (llr_queue.size() == 0) begin
      fail($sformatf("LLR beat (tag %0d, last %0d) with no admitted frame", dec_llr_tag, dec_llr_last));
      return;
    end
    record = llr_queue[0];
    beat = llr_beat;
    matching = '0;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      if (variants_alive[variant] && dec_llr_data === record.expected_llrs(beat, variant)) matching[variant] = 1'b1;
    end
    if (matching == '0) begin
      int variant;
      logic [319:0] expected;
      variant = 0;
      while (!variants_alive[variant] && variant < FIFO_VARIANTS - 1) variant++;
      expected = record.expected_llrs(beat, variant);
      for (int bank = 0; bank < 16; bank++) begin
        if (dec_llr_data[20*bank +: 20] !== expected[20*bank +: 20]) begin
          fail($sformatf("frame %0d LLR beat %0d point %0d: dec_llr_data %h, expected %h (clip %0d)",
                         record.number, beat, 16 * beat + bank, dec_llr_data[20*bank +: 20],
                         expected[20*bank +: 20], record.clip));
          break;
        end
      end
    end else begin
      variants_alive = variants_alive & matching;
    end
    if (compare_frame_file && record.number == 0 && dec_llr_data !== frame_vectors[128 + beat]) begin
      fail($sformatf("frame 0 LLR beat %0d differs from model_frame.hex", beat));
    end
    if (dec_llr_last !== (beat == LLR_BEATS - 1)) fail($sformatf("frame %0d LLR beat %0d: dec_llr_last %b",
                                                                   record.number, beat, dec_llr_last));
    if (dec_llr_tag !== record.slot[1:0]) fail($sformatf("frame %0d LLR beat %0d: dec_llr_tag %0d, expected %0d",
                                                         record.number, beat, dec_llr_tag, record.slot));
    total_llr_beats++;
    llr_beat++;
    if (beat == LLR_BEATS - 1) begin
      void'(llr_queue.pop_front());
      llr_beat = 0;
      buffer_busy[record.buffer] = 1'b0;
      slot_waiting[record.slot] = 1'b1;
      slot_waiting_edge[record.slot] = cycle;
      waiting_record[record.slot] = record;
      llr_last_times.push_back($realtime);
    end
  endfunction

  function automatic void take_decoded_beat();
    if (first_decoded_edge < 0) first_decoded_edge = cycle;
    if (!bits_active) begin
      int tag;
      tag = int'(dec_bit_tag);
      bits_active = 1'b1;
      bits_beat = 0;
      decoded_start_edge = cycle;
      if (slot_waiting[tag]) begin
        if (slot_waiting_edge[tag] == cycle) note("decoded frame starts in the cycle its slot begins to wait");
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_waiting[slot] && waiting_record[slot].number < waiting_record[tag].number) overtaking_slots[tag] = 1'b1;
        end
        bits_resolving = 1'b1;
        bits_record = waiting_record[tag];
        bits_record.decoded_edge = cycle;
        slot_waiting[tag] = 1'b0;
      end else begin
        bits_resolving = 1'b0;
        count_event(REG_STALES, BIT_STALE);
      end
    end

    if (bits_resolving && bits_beat < LLR_BEATS) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        label_entry entry;
        entry = new(bits_record, 4 * bits_beat + quarter, dec_bit_data[16*quarter +: 16]);
        label_queue.push_back(entry);
      end
    end

    if (dec_bit_last === 1'b1) begin
      if (bits_resolving) bits_record.decoded_end_edge = cycle;
      if (bits_resolving && bits_beat < LLR_BEATS - 1) begin
        for (int beat = 4 * (bits_beat + 1); beat < FRAME_BEATS; beat++) begin
          label_entry entry;
          entry = new(bits_record, beat, 16'd0);
          label_queue.push_back(entry);
        end
        count_event(REG_SHORTS, BIT_SHORT);
      end
      bits_active = 1'b0;
    end else if (bits_resolving && bits_beat == LLR_BEATS - 1) begin
      count_event(REG_LONGS, BIT_LONG);
    end
    bits_beat++;
  endfunction

  // Labels a PCS beat may carry, by timing variant. Before its claim a frame
  // follows the resolver rules exactly. From its claim on, an expired frame
  // gives those labels up to an even point and 0 from there.
  function automatic logic [FIFO_VARIANTS-1:0] label_fits(label_entry entry, logic [27:0] labels, bit keep);
    frame_record record;
    logic [FIFO_VARIANTS-1:0] fits;
    logic [FIFO_VARIANTS-1:0] may_match;
    logic [FIFO_VARIANTS-1:0] may_zero;
    record = entry.record;
    if (!record.expired || cycle < record.claim_edge) begin
      for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
        fits[variant] = entry.blank ? labels === 28'd0
                                    : labels === record.expected_labels(entry.beat, entry.cosets, variant);
      end
      return fits;
    end

    may_match = record.may_match;
    may_zero = record.may_zero;
    for (int pair = 0; pair < 4; pair++) begin
      int point;
      logic [6:0] label;
      point = 4 * entry.beat + pair;
      label = labels[7*pair +: 7];
      if (point % 2 == 0) may_zero = may_zero | may_match;
      for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
        logic [6:0] expected;
        expected = entry.blank ? 7'd0
                               : resolved_label(record.point_candidates(point, variant), entry.cosets[4*pair +: 4]);
        if (label !== expected) may_match[variant] = 1'b0;
        if (label !== 7'd0) may_zero[variant] = 1'b0;
      end
      if (keep && (may_match & variants_alive) == '0 && record.zero_point == FRAME_POINTS) record.zero_point = point;
    end
    if (keep) begin
      record.may_match = may_match;
      record.may_zero = may_zero;
    end
    return may_match | may_zero;
  endfunction

  // A blank frame goes out at the first PCS frame boundary after its claim.
  // The frame that the resolver had begun by then may still go ahead of it,
  // but only a frame whose first decoded beat came before the claim, and
  // only one. Between those two the labels decide, and a beat of labels 0
  // counts as the blank frame.
  function automatic bit blank_goes_next();
    frame_record blank;
    label_entry next;
    blank = blank_queue[0];
    if (label_queue.size() == 0) return 1'b1;
    next = label_queue[0];
    if (blank.blank_passed || next.record.decoded_edge < 0 || next.record.decoded_edge >= blank.claim_edge) return 1'b1;
    return pcs_label === 28'd0;
  endfunction

  function automatic void check_label_beat();
    label_entry entry;
    logic [FIFO_VARIANTS-1:0] matching;
    if (!pcs_mid_frame && blank_queue.size() > 0 && blank_queue[0].claim_edge < cycle) begin
      if (blank_goes_next()) begin
        frame_record blank;
        blank = blank_queue.pop_front();
        for (int beat = FRAME_BEATS - 1; beat >= 0; beat--) begin
          entry = new(blank, beat, 16'd0, 1'b1);
          label_queue.push_front(entry);
        end
      end else begin
        blanks_overtaken++;
        foreach (blank_queue[index]) begin
          if (blank_queue[index].claim_edge < cycle) blank_queue[index].blank_passed = 1'b1;
        end
      end
    end
    if (label_queue.size() == 0) begin
      fail($sformatf("PCS beat %h (last %0d) with no resolved frame", pcs_label, pcs_last));
      return;
    end
    entry = label_queue.pop_front();
    matching = label_fits(entry, pcs_label, 1'b1) & variants_alive;
    if (matching == '0) begin
      fail($sformatf("frame %0d PCS beat %0d: pcs_label %h, expected %h (cosets %h%s)", entry.record.number, entry.beat,
                     pcs_label, entry.blank ? 28'd0 : entry.record.expected_labels(entry.beat, entry.cosets, 0),
                     entry.cosets, entry.record.expired ? ", expired, or 0 from an even point" : ""));
    end else begin
      variants_alive = matching;
    end
    if (compare_frame_file && entry.record.number == 0 &&
        {pcs_last, pcs_label} !== frame_vectors[704 + entry.beat][28:0]) begin
      fail($sformatf("frame 0 PCS beat %0d differs from model_frame.hex", entry.beat));
    end
    if (pcs_last !== (entry.beat == FRAME_BEATS - 1)) fail($sformatf("frame %0d PCS beat %0d: pcs_last %b",
                                                                       entry.record.number, entry.beat, pcs_last));
    total_label_beats++;
    pcs_mid_frame = entry.beat != FRAME_BEATS - 1;
    if (entry.beat == FRAME_BEATS - 1 && !entry.record.ended) begin
      entry.record.ended = 1'b1;
      entry.record.end_edge = cycle;
    end
  endfunction

  // A new frame claims its slot two edges after its first beat. The frame
  // that held the slot expires unless its pcs_last was taken before then.
  function automatic void take_claims();
    while (claim_edges.size() > 0 && claim_edges[0] <= cycle) begin
      frame_record old;
      old = claim_records.pop_front();
      void'(claim_edges.pop_front());
      if (!old.ended) expire(old);
    end
  endfunction

  function automatic void expire(frame_record record);
    record.expired = 1'b1;
    record.claim_edge = cycle;
    record.may_match = '1;
    record.may_zero = '0;
    total_expired++;
    count_event(REG_EXPIRED, BIT_EXPIRED);

    // not started, started and open, or ended
    record.claim_state = CLAIM_ENDED;
    if (slot_waiting[record.slot] && waiting_record[record.slot] == record) begin
      record.claim_state = CLAIM_NOT_STARTED;
      slot_waiting[record.slot] = 1'b0;
      blank_queue.push_back(record);
      total_blank++;
    end else if (bits_active && bits_resolving && bits_record == record) begin
      record.claim_state = CLAIM_STARTED;
      for (int beat = 4 * ((bits_beat < LLR_BEATS) ? bits_beat : LLR_BEATS); beat < FRAME_BEATS; beat++) begin
        label_entry entry;
        entry = new(record, beat, 16'd0, 1'b1);
        label_queue.push_back(entry);
      end
      bits_active = 1'b0;
      bits_resolving = 1'b0;
      total_closed++;
    end else if (record.decoded_edge < 0) begin
      fail($sformatf("frame %0d: slot %0d claimed before its LLR beats were all taken", record.number, record.slot));
    end
    note($sformatf("frame %0d in slot %0d expires, its decoded frame %s", record.number, record.slot,
                   (record.claim_state == CLAIM_NOT_STARTED) ? "not started" :
                   (record.claim_state == CLAIM_STARTED) ? "started" : "ended"));
  endfunction

  function automatic void check_holds();
    if (core_held_last) return;
    if (last_llr_valid === 1'b1 && last_llr_ready !== 1'b1) begin
      if (dec_llr_valid !== 1'b1 || dec_llr_data !== last_llr_data || dec_llr_last !== last_llr_last ||
          dec_llr_tag !== last_llr_tag) fail("LLR beat changed or withdrawn while dec_llr_ready was low");
    end
    if (last_pcs_valid === 1'b1 && last_pcs_ready !== 1'b1) begin
      if (pcs_valid !== 1'b1 || pcs_label !== last_pcs_label || pcs_last !== last_pcs_last) begin
        fail("PCS beat changed or withdrawn while pcs_ready was low");
      end
    end
  endfunction

  always @(posedge clk) begin
    bit reset_starts;
    reset_starts = (rst_n !== 1'b1) && (core_samples[0] === 1'b1 || cycle <= 1);
    if (rst_n === 1'b1 && core_samples[0] !== 1'b1 && core_judging) core_rise_edge = cycle;
    core_samples = {core_samples[1:0], rst_n === 1'b1};
    core_held_last = core_held;
    core_held = core_samples != 3'b111;

    // handshakes low through the reset, nothing unknown after it
    if (core_judging) begin
      check_err();
      check_holds();
      if (core_held_last && (err_valid !== 1'b0 || dec_llr_valid !== 1'b0 || pcs_valid !== 1'b0 ||
                             dec_bit_ready !== 1'b0)) begin
        fail($sformatf("core reset: err_valid %b dec_llr_valid %b pcs_valid %b dec_bit_ready %b, all must be low",
                       err_valid, dec_llr_valid, pcs_valid, dec_bit_ready));
      end
      if (!core_held_last && $isunknown({dec_llr_valid, pcs_valid, dec_bit_ready})) fail("core handshake unknown");
    end

    if (reset_starts) begin
      scoreboard_reset();
      core_reset_edge = cycle;
      core_judging = 1'b1;
    end
    if (!core_held && core_held_last) core_release_edge = cycle;

    // claims, then transfers with admission first
    if (!core_held) begin
      take_claims();
      if (eq_valid === 1'b1) take_beat(cycle, eq_sample);
      if (dec_llr_valid === 1'b1 && dec_llr_ready === 1'b1) check_llr_beat();
      if (dec_bit_valid === 1'b1 && dec_bit_ready === 1'b1) take_decoded_beat();
      if (pcs_valid === 1'b1 && pcs_ready === 1'b1) check_label_beat();
    end

    // register history
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      for (int register = 0; register < CORE_REGS; register++) begin
        int value;
        if (register >= REG_NOISE0) value = int'(accumulator[register - REG_NOISE0][23:8]);
        else if (register == REG_STATUS) value = (core_model[variant][REG_STATUS] & STICKY_BITS) | (int'(core_held) << BIT_CORE_RESET);
        else value = core_model[variant][register];
        core_history[cycle % HISTORY][variant][register] = value;
      end
    end

    if (dec_bit_valid === 1'b1 && dec_bit_ready === 1'b0 && last_bit_ready === 1'b1) begin
      bits_after_fall++;
    end
    last_bit_ready = dec_bit_ready;
    last_llr_valid = dec_llr_valid;
    last_llr_ready = dec_llr_ready;
    last_llr_data = dec_llr_data;
    last_llr_last = dec_llr_last;
    last_llr_tag = dec_llr_tag;
    last_pcs_valid = pcs_valid;
    last_pcs_ready = pcs_ready;
    last_pcs_label = pcs_label;
    last_pcs_last = pcs_last;
  end

  // ==========================================================================
  // Decoder model
  // ==========================================================================

  int           decoder_ready_percent = 100;
  int           decoder_valid_percent = 100;
  bit           decoder_valid_on_ready = 1'b0;
  int           decoder_latency = 48;
  bit           decoder_allowance = 1'b0;
  int           decoder_llr_extra = 0;
  int           decoder_bit_extra = 0;
  bit           decoder_file_frame = 1'b0;
  int           decoder_actions [$];
  decoded_frame decoder_queue [$];
  decoded_frame held_frames [$];
  logic [63:0]  decoder_rx_bits [LLR_BEATS];
  int           decoder_rx_beat = 0;
  int           decoder_rx_frames = 0;
  longint       decoder_first_valid = -1;
  int           decoder_tx_beat = 0;
  int           allowance_misses = 0;
  int           partial_lengths [$];
  decoded_frame partial_rests [$];
  bit           decoder_paused = 1'b0;
  bit           decoder_manual = 1'b0;

  function automatic decoded_frame decoded_copy(decoded_frame original);
    decoded_frame copy;
    copy = new(original.tag, original.beats);
    copy.last_beat = original.last_beat;
    copy.release_edge = original.release_edge;
    copy.final_edge = original.final_edge;
    copy.open_end = original.open_end;
    copy.pause_after = original.pause_after;
    for (int beat = 0; beat < 64; beat++) copy.bits[beat] = original.bits[beat];
    return copy;
  endfunction

  function automatic void decoder_frame_done(logic [1:0] tag);
    decoded_frame frame;
    int action;
    frame = new(tag, LLR_BEATS);
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      frame.bits[beat] = decoder_rx_bits[beat];
      if (decoder_file_frame && decoder_rx_frames == 0) frame.bits[beat] = frame_vectors[672 + beat][63:0];
    end
    frame.release_edge = cycle + decoder_latency;
    if (decoder_allowance) begin
      frame.final_edge = cycle + 2 * frame_period - K_BIT + decoder_bit_extra;
      frame.release_edge = frame.final_edge - 8 * LLR_BEATS - 32;
    end
    action = (decoder_actions.size() > 0) ? decoder_actions.pop_front() : ACTION_NORMAL;
    case (action)
      ACTION_LOSE: ;
      ACTION_HOLD: held_frames.push_back(frame);
      ACTION_REPEAT: begin
        decoder_queue.push_back(frame);
        decoder_queue.push_back(decoded_copy(frame));
      end
      ACTION_SHORT: begin
        frame.beats = 20;
        frame.last_beat = 19;
        decoder_queue.push_back(frame);
      end
      ACTION_LONG: begin
        frame.beats = 36;
        frame.last_beat = 35;
        for (int beat = LLR_BEATS; beat < 36; beat++) frame.bits[beat] = {rng_decoder.next(), rng_decoder.next()};
        decoder_queue.push_back(frame);
      end

      // The first beats go out without dec_bit_last and the decoder then
      // pauses, so that no later frame runs on into the open one. The rest
      // waits in partial_rests for the run to send or forget.
      ACTION_PARTIAL: begin
        decoded_frame rest;
        int partial_beats;
        partial_beats = (partial_lengths.size() > 0) ? partial_lengths.pop_front() : 6;
        rest = new(tag, LLR_BEATS - partial_beats);
        for (int beat = 0; beat < rest.beats; beat++) rest.bits[beat] = frame.bits[partial_beats + beat];
        partial_rests.push_back(rest);
        frame.beats = partial_beats;
        frame.last_beat = partial_beats - 1;
        frame.open_end = 1'b1;
        frame.pause_after = 1'b1;
        decoder_queue.push_back(frame);
      end

      // held at the head of the queue until the run sets its release edge
      ACTION_LATE: begin
        frame.release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
        decoder_queue.push_back(frame);
      end
      default: decoder_queue.push_back(frame);
    endcase
    if (action != ACTION_HOLD) begin
      while (held_frames.size() > 0) decoder_queue.push_back(held_frames.pop_front());
    end
    decoder_rx_frames++;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && !decoder_manual) begin
      decoder_queue.delete();
      held_frames.delete();
      decoder_rx_beat = 0;
      decoder_tx_beat = 0;
      decoder_first_valid = -1;
      decoder_paused = 1'b0;
      dec_llr_ready <= 1'b0;
      dec_bit_valid <= 1'b0;
    end else if (!decoder_manual) begin
      bit send;

      // LLR side
      if (dec_llr_valid === 1'b1 && decoder_rx_beat == 0 && decoder_first_valid < 0) decoder_first_valid = cycle;
      if (dec_llr_valid === 1'b1 && dec_llr_ready === 1'b1) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) decoder_rx_bits[decoder_rx_beat][bit_index] = dec_llr_data[5*bit_index + 4];
        decoder_rx_beat++;
        if (dec_llr_last === 1'b1 || decoder_rx_beat == LLR_BEATS) begin
          if (decoder_allowance && cycle != decoder_first_valid + frame_period - K_LLR + decoder_llr_extra) begin
            allowance_misses++;
            note($sformatf("LLR beat 31 taken %0d cycles after the first valid, not %0d", cycle - decoder_first_valid,
                           frame_period - K_LLR + decoder_llr_extra));
          end
          decoder_frame_done(dec_llr_tag);
          decoder_rx_beat = 0;
          decoder_first_valid = -1;
        end
      end
      if (decoder_allowance) begin
        dec_llr_ready <= (decoder_rx_beat < LLR_BEATS - 1) ||
                         (decoder_first_valid >= 0 && cycle + 1 >= decoder_first_valid + frame_period - K_LLR + decoder_llr_extra);
      end else begin
        dec_llr_ready <= rng_decoder.chance(decoder_ready_percent);
      end

      // decoded side
      if (dec_bit_valid === 1'b1 && dec_bit_ready === 1'b1) begin
        if (decoder_allowance && decoder_tx_beat == decoder_queue[0].last_beat && cycle != decoder_queue[0].final_edge) begin
          allowance_misses++;
          note($sformatf("last decoded beat taken at edge %0d, not %0d", cycle, decoder_queue[0].final_edge));
        end
        decoder_tx_beat++;
        if (decoder_tx_beat > decoder_queue[0].last_beat) begin
          if (decoder_queue[0].pause_after) decoder_paused = 1'b1;
          void'(decoder_queue.pop_front());
          decoder_tx_beat = 0;
        end
      end
      send = 1'b0;
      if (dec_bit_valid === 1'b1 && dec_bit_ready !== 1'b1) begin
        send = 1'b1;
      end else if (decoder_queue.size() > 0 && !decoder_paused && cycle + 1 >= decoder_queue[0].release_edge) begin
        send = rng_decoder.chance(decoder_valid_percent) || (decoder_valid_on_ready && dec_bit_ready === 1'b1);
        if (decoder_allowance && decoder_tx_beat == decoder_queue[0].last_beat) send = cycle + 1 >= decoder_queue[0].final_edge;
      end
      if (send && !(dec_bit_valid === 1'b1 && dec_bit_ready !== 1'b1)) begin
        dec_bit_data <= decoder_queue[0].bits[decoder_tx_beat];
        dec_bit_last <= decoder_tx_beat == decoder_queue[0].last_beat && !decoder_queue[0].open_end;
        dec_bit_tag <= decoder_queue[0].tag;
      end
      dec_bit_valid <= send;
    end
  end

  // ==========================================================================
  // PCS model
  // ==========================================================================

  int pcs_ready_percent = 100;
  int pcs_force = -1;

  // pcs_force holds ready at 0 or 1, also through a core reset, for the
  // runs that steer single handshakes.
  always @(posedge clk) begin
    if (pcs_force >= 0) pcs_ready <= pcs_force[0];
    else if (rst_n !== 1'b1) pcs_ready <= 1'b0;
    else pcs_ready <= rng_pcs.chance(pcs_ready_percent);
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit          axi_manual = 1'b0;
  int          axi_valid_percent = 100;
  bit          axi_valid_on_ready = 1'b0;
  int          axi_bready_percent = 100;
  int          axi_rready_percent = 100;
  int          b_ready_hold = 0;
  int          r_ready_hold = 0;
  int          gate_hold [3] = '{0, 0, 0};
  bit          gate_open [3] = '{1'b1, 1'b1, 1'b1};
  logic [7:0]  aw_queue [$];
  logic [35:0] w_queue [$];
  logic [7:0]  ar_queue [$];
  int          axi_epoch = 0;
  int          writes_issued = 0;
  int          writes_done = 0;
  int          reads_issued = 0;
  int          reads_done = 0;
  logic [31:0] read_data [int];

  // Each request channel opens and closes for random runs, so that write
  // addresses and data drift apart. Offering a request when ready is seen
  // high makes some requests arrive in the cycle in which ready falls.
  function automatic bit axi_may_drive(int channel, logic ready_now);
    if (axi_valid_percent >= 100) return 1'b1;
    if (gate_hold[channel] > 0) begin
      gate_hold[channel]--;
    end else begin
      gate_open[channel] = rng_axi.chance(axi_valid_percent);
      gate_hold[channel] = rng_axi.below(12);
    end
    return gate_open[channel] || (axi_valid_on_ready && ready_now === 1'b1 && rng_axi.chance(50));
  endfunction

  always @(posedge aclk) begin
    if (aresetn !== 1'b1 && !axi_manual) begin
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end else if (!axi_manual) begin
      // write address
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) void'(aw_queue.pop_front());
      if (!(s_axi_awvalid === 1'b1 && s_axi_awready !== 1'b1)) begin
        if (aw_queue.size() > 0 && axi_may_drive(0, s_axi_awready)) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= aw_queue[0];
        end else begin
          s_axi_awvalid <= 1'b0;
        end
      end

      // write data
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) void'(w_queue.pop_front());
      if (!(s_axi_wvalid === 1'b1 && s_axi_wready !== 1'b1)) begin
        if (w_queue.size() > 0 && axi_may_drive(1, s_axi_wready)) begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= w_queue[0][31:0];
          s_axi_wstrb <= w_queue[0][35:32];
        end else begin
          s_axi_wvalid <= 1'b0;
        end
      end

      // read address
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) void'(ar_queue.pop_front());
      if (!(s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b1)) begin
        if (ar_queue.size() > 0 && axi_may_drive(2, s_axi_arready)) begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= ar_queue[0];
        end else begin
          s_axi_arvalid <= 1'b0;
        end
      end

      // responses, each ready held for a random run of cycles
      if (b_ready_hold > 0) begin
        b_ready_hold--;
      end else begin
        s_axi_bready <= rng_axi.chance(axi_bready_percent);
        b_ready_hold = (axi_bready_percent < 100) ? rng_axi.below(16) : 0;
      end
      if (r_ready_hold > 0) begin
        r_ready_hold--;
      end else begin
        s_axi_rready <= rng_axi.chance(axi_rready_percent);
        r_ready_hold = (axi_rready_percent < 100) ? rng_axi.below(16) : 0;
      end
    end
  end

  task automatic axi_post_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, output int id);
    id = writes_issued;
    writes_issued++;
    aw_queue.push_back(address);
    w_queue.push_back({strobes, data});
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    int id;
    int epoch;
    epoch = axi_epoch;
    axi_post_write(address, data, strobes, id);
    while (writes_done <= id && axi_epoch == epoch) step_aclk();
  endtask

  task automatic axi_post_read(logic [7:0] address, output int id);
    id = reads_issued;
    reads_issued++;
    ar_queue.push_back(address);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int id;
    int epoch;
    epoch = axi_epoch;
    axi_post_read(address, id);
    while (reads_done <= id && axi_epoch == epoch) step_aclk();
    data = read_data.exists(id) ? read_data[id] : 32'hDEAD_BEEF;
  endtask

  task automatic require_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, data, expected));
  endtask

  // ==========================================================================
  // AXI scoreboard
  // ==========================================================================

  logic [2:0]  axi_samples = 3'b000;
  bit          axi_held = 1'b1;
  bit          axi_held_last = 1'b1;
  bit          axi_judging = 1'b0;
  longint      config_edges [$];
  logic [31:0] config_values [$];
  longint      noise_tc_edges [$];
  logic [31:0] noise_tc_values [$];
  logic [7:0]  aw_seen [$];
  logic [35:0] w_seen [$];
  logic [7:0]  b_address [$];
  logic [35:0] b_payload [$];
  logic [7:0]  r_address [$];
  longint      r_edge [$];
  int          r_id [$];
  longint      last_write_edge = -1000;
  longint      b_shown_edge = -1000;
  logic        axi_core_sample = 1'b0;
  longint      axi_core_reset_edge = -100;
  longint      axi_reset_edge = -100;
  longint      axi_rise_edge = -100;
  longint      axi_taken_edge [3] = '{-1, -1, -1};
  longint      b_taken_edge = -1;
  longint      write_edges [$];
  logic        last_b_valid = 1'b0;
  logic        last_b_ready = 1'b0;
  logic [1:0]  last_b_resp = '0;
  logic        last_r_valid = 1'b0;
  logic        last_r_ready = 1'b0;
  logic [31:0] last_r_data = '0;
  logic [1:0]  last_r_resp = '0;
  int          status_reads_in_reset = 0;
  logic [2:0]  last_request_ready = '0;
  int          requests_after_fall [3] = '{0, 0, 0};
  logic [7:0]  last_write_address = '0;
  int          meetings = 0;

  function automatic bit is_core_register(logic [7:0] address);
    logic [7:0] offset;
    offset = address & 8'hFC;
    return offset == ADDR_COMMAND || offset == ADDR_STATUS || (offset >= ADDR_FRAMES && offset <= ADDR_EXPIRED) ||
           (offset >= ADDR_NOISE0 && offset <= ADDR_NOISE0 + 12);
  endfunction

  function automatic int core_register_of(logic [7:0] address);
    logic [7:0] offset;
    offset = address & 8'hFC;
    if (offset == ADDR_STATUS) return REG_STATUS;
    if (offset >= ADDR_NOISE0) return REG_NOISE0 + (offset - ADDR_NOISE0) / 4;
    return REG_FRAMES + (offset - ADDR_FRAMES) / 4;
  endfunction

  function automatic logic [1:0] write_response(logic [7:0] address);
    logic [7:0] offset;
    offset = address & 8'hFC;
    if (offset == ADDR_CONFIG || offset == ADDR_NOISE_TC || offset == ADDR_COMMAND || offset == ADDR_STATUS) return RESP_OKAY;
    if ((offset >= ADDR_FRAMES && offset <= ADDR_EXPIRED) || (offset >= ADDR_NOISE0 && offset <= ADDR_NOISE0 + 12)) return RESP_SLVERR;
    return RESP_DECERR;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes, logic [31:0] mask);
    logic [31:0] result;
    result = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobes[lane]) result[8*lane +: 8] = data[8*lane +: 8];
    end
    return result & mask;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [7:0] offset;
    bit changed;
    offset = address & 8'hFC;
    last_write_edge = cycle;
    last_write_address = offset;
    write_edges.push_back(cycle);
    changed = 1'b0;
    if (offset == ADDR_CONFIG) begin
      changed = merge(config_value, data, strobes, 32'h0000_000F) != config_value;
      config_value = merge(config_value, data, strobes, 32'h0000_000F);
      config_edges.push_back(cycle);
      config_values.push_back(config_value);
    end else if (offset == ADDR_NOISE_TC) begin
      changed = merge(noise_tc_value, data, strobes, 32'h0000_FFFF) != noise_tc_value;
      noise_tc_value = merge(noise_tc_value, data, strobes, 32'h0000_FFFF);
      noise_tc_edges.push_back(cycle);
      noise_tc_values.push_back(noise_tc_value);
    end
    if ((offset == ADDR_CONFIG || offset == ADDR_NOISE_TC) && changed && eq_busy &&
        (frame_position < 4 || frame_position > FRAME_BEATS - 8)) begin
      note("configuration changed within eight beats of a frame start");
    end
  endfunction

  // Commands and status clears act on the core model when the response is
  // seen. Tests leave a gap of quiet cycles around them. A command whose
  // response rose before a core reset began was cleared by that reset.
  function automatic void apply_response(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [7:0] offset;
    offset = address & 8'hFC;
    if (offset == ADDR_COMMAND && strobes[0] && b_shown_edge < axi_core_reset_edge) begin
      note($sformatf("command %h carried out at edge %0d, before the core reset seen at %0d", data, b_shown_edge,
                     axi_core_reset_edge));
    end else if (offset == ADDR_COMMAND && strobes[0]) begin
      if (data[0]) slips_pending++;
      if (data[1]) clear_counters();
    end
    if (offset == ADDR_STATUS && strobes[0]) begin
      for (int variant = 0; variant < FIFO_VARIANTS; variant++) core_model[variant][REG_STATUS] &= ~(int'(data) & STICKY_BITS);
    end
  endfunction

  function automatic bit logged_value_in(longint edges [$], logic [31:0] values [$], logic [31:0] initial_value,
                                          longint first, longint last, logic [31:0] value);
    logic [31:0] current;
    current = initial_value;
    for (int index = 0; index < edges.size(); index++) begin
      if (edges[index] > last) break;
      if (edges[index] > first && current === value) return 1'b1;
      current = values[index];
    end
    return current === value;
  endfunction

  function automatic bit core_value_in(int register, longint first, longint last, logic [31:0] value);
    if (last - first >= HISTORY) first = last - HISTORY + 1;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      if (!variants_alive[variant]) continue;
      for (longint sample_edge = first; sample_edge <= last; sample_edge++) begin
        if (core_history[sample_edge % HISTORY][variant][register] == int'(value)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_read(logic [7:0] address, longint accept_edge, logic [31:0] data, logic [1:0] resp);
    logic [7:0] offset;
    offset = address & 8'hFC;
    if (write_response(address) == RESP_DECERR) begin
      if (resp !== RESP_DECERR || data !== 32'd0) fail($sformatf("read of unlisted 0x%02h: rresp %b data %h", address, resp, data));
      return;
    end
    if (resp !== RESP_OKAY) fail($sformatf("read of 0x%02h: rresp %b", address, resp));
    if (offset == ADDR_CONFIG) begin
      if (!logged_value_in(config_edges, config_values, CONFIG_RESET, accept_edge, cycle, data)) begin
        fail($sformatf("CONFIG reads %h, model %h", data, config_value));
      end
    end else if (offset == ADDR_NOISE_TC) begin
      if (!logged_value_in(noise_tc_edges, noise_tc_values, NOISE_TC_RESET, accept_edge, cycle, data)) begin
        fail($sformatf("NOISE_TC reads %h, model %h", data, noise_tc_value));
      end
    end else if (offset == ADDR_COMMAND) begin
      if (data !== 32'd0) fail($sformatf("COMMAND reads %h", data));
    end else begin
      int register;
      longint first;
      register = core_register_of(address);
      if (rst_n !== 1'b1 && accept_edge > axi_core_reset_edge + 4) begin
        if (register != REG_STATUS) begin
          fail($sformatf("core register 0x%02h answered during the core reset", address));
        end else begin
          status_reads_in_reset++;
          if (data[BIT_CORE_RESET] !== 1'b1) fail($sformatf("STATUS reads %h during the core reset", data));
        end
        return;
      end
      first = accept_edge - CORE_READ_SLACK;
      if (core_release_edge > first && core_release_edge <= cycle) first = core_release_edge - 1;
      if (!core_value_in(register, first, cycle, data)) begin
        fail($sformatf("register 0x%02h reads %h, model %h (edges %0d to %0d)", address, data,
                       core_history[cycle % HISTORY][0][register], first, cycle));
      end
    end
  endfunction

  always @(posedge aclk) begin
    bit reset_starts;

    // The AXI side keeps its own record of the core reset edge, because the
    // clk block may run before or after this one at a shared edge.
    if (rst_n !== 1'b1 && axi_core_sample === 1'b1) axi_core_reset_edge = cycle;
    axi_core_sample = rst_n;

    reset_starts = (aresetn !== 1'b1) && (axi_samples[0] === 1'b1 || cycle <= 2);
    if (aresetn === 1'b1 && axi_samples[0] !== 1'b1 && axi_judging) axi_rise_edge = cycle;
    axi_samples = {axi_samples[1:0], aresetn === 1'b1};
    axi_held_last = axi_held;
    axi_held = axi_samples != 3'b111;

    // ready and valid low through the reset, responses held
    if (axi_judging) begin
      if (axi_held_last && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        fail($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be low",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (!axi_held_last && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("AXI handshake unknown");
      end
      if (!axi_held_last && last_b_valid === 1'b1 && last_b_ready !== 1'b1 &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_b_resp)) fail("write response changed while bready was low");
      if (!axi_held_last && last_r_valid === 1'b1 && last_r_ready !== 1'b1 &&
          (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_r_data || s_axi_rresp !== last_r_resp)) begin
        fail("read response changed while rready was low");
      end
    end

    if (reset_starts) begin
      aw_seen.delete();
      w_seen.delete();
      b_address.delete();
      b_payload.delete();
      r_address.delete();
      r_edge.delete();
      r_id.delete();
      config_value = CONFIG_RESET;
      noise_tc_value = NOISE_TC_RESET;
      config_edges.push_back(cycle);
      config_values.push_back(config_value);
      noise_tc_edges.push_back(cycle);
      noise_tc_values.push_back(noise_tc_value);
      axi_epoch++;
      writes_done = writes_issued;
      reads_done = reads_issued;
      axi_judging = 1'b1;
      axi_reset_edge = cycle;
      for (int channel = 0; channel < 3; channel++) axi_taken_edge[channel] = -1;
    end

    if (!axi_held) begin
      // requests
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        aw_seen.push_back(s_axi_awaddr);
        if (axi_taken_edge[0] < 0) axi_taken_edge[0] = cycle;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        w_seen.push_back({s_axi_wstrb, s_axi_wdata});
        if (axi_taken_edge[1] < 0) axi_taken_edge[1] = cycle;
      end
      while (aw_seen.size() > 0 && w_seen.size() > 0) begin
        logic [7:0] address;
        logic [35:0] payload;
        address = aw_seen.pop_front();
        payload = w_seen.pop_front();
        apply_write(address, payload[31:0], payload[35:32]);
        b_address.push_back(address);
        b_payload.push_back(payload);
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        if (last_write_edge == cycle && last_write_address == (s_axi_araddr & 8'hFC)) meetings++;
        if (axi_taken_edge[2] < 0) axi_taken_edge[2] = cycle;
        r_address.push_back(s_axi_araddr);
        r_edge.push_back(cycle);
        r_id.push_back(reads_done + r_address.size() - 1);
      end

      // write responses, each carried out at the aclk edge before it is first seen
      if (s_axi_bvalid === 1'b1 && !(last_b_valid === 1'b1 && last_b_ready !== 1'b1)) b_shown_edge = cycle - 2;
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (b_address.size() == 0) begin
          fail("write response with no write");
        end else begin
          logic [7:0] address;
          logic [35:0] payload;
          address = b_address.pop_front();
          payload = b_payload.pop_front();
          if (s_axi_bresp !== write_response(address)) begin
            fail($sformatf("write of 0x%02h: bresp %b, expected %b", address, s_axi_bresp, write_response(address)));
          end
          if (is_core_register(address) && rst_n !== 1'b1 && cycle > axi_core_reset_edge + 8) begin
            fail($sformatf("write of core register 0x%02h answered during the core reset", address));
          end
          if (write_response(address) == RESP_OKAY) apply_response(address, payload[31:0], payload[35:32]);
          b_taken_edge = cycle;
          writes_done++;
        end
      end

      // read responses
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (r_address.size() == 0) begin
          fail($sformatf("read response %h with no read", s_axi_rdata));
        end else begin
          logic [7:0] address;
          longint accept_edge;
          int id;
          address = r_address.pop_front();
          accept_edge = r_edge.pop_front();
          id = r_id.pop_front();
          check_read(address, accept_edge, s_axi_rdata, s_axi_rresp);
          read_data[id] = s_axi_rdata;
          reads_done++;
        end
      end
    end

    begin
      logic [2:0] request_valid;
      logic [2:0] request_ready;
      request_valid = {s_axi_arvalid, s_axi_wvalid, s_axi_awvalid};
      request_ready = {s_axi_arready, s_axi_wready, s_axi_awready};
      for (int channel = 0; channel < 3; channel++) begin
        if (request_valid[channel] === 1'b1 && request_ready[channel] === 1'b0 && last_request_ready[channel] === 1'b1) begin
          requests_after_fall[channel]++;
        end
      end
      last_request_ready = request_ready;
    end
    last_b_valid = s_axi_bvalid;
    last_b_ready = s_axi_bready;
    last_b_resp = s_axi_bresp;
    last_r_valid = s_axi_rvalid;
    last_r_ready = s_axi_rready;
    last_r_data = s_axi_rdata;
    last_r_resp = s_axi_rresp;
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) step_clk();
  endtask

  task automatic wait_frame_position(int position);
    while (frame_position != position) step_clk();
  endtask

  // Both resets from time zero, released together on an aclk edge.
  task automatic start_up();
    rst_n <= 1'b0;
    aresetn <= 1'b0;
    wait_edges(8);
    while (aclk !== 1'b1) step_clk();
    rst_n <= 1'b1;
    aresetn <= 1'b1;
    wait_edges(6);
  endtask

  task automatic core_reset(int edges);
    rst_n <= 1'b0;
    wait_edges(edges);
    rst_n <= 1'b1;
  endtask

  // Beats that complete the current frame, slips included.
  function automatic int beats_to_frame_end();
    return ((FRAME_BEATS - frame_position) % FRAME_BEATS) + slips_pending;
  endfunction

  task automatic drain(int limit);
    longint deadline;
    bit busy;
    deadline = cycle + limit;
    busy = 1'b1;
    while (busy && cycle < deadline) begin
      busy = eq_busy || label_queue.size() > 0 || blank_queue.size() > 0 || decoder_queue.size() > 0 ||
             held_frames.size() > 0 || bits_active || writes_done != writes_issued || reads_done != reads_issued;
      for (int index = 0; index < llr_queue.size(); index++) begin
        if (llr_queue[index] != writing_record || frame_position == 0) busy = 1'b1;
      end
      if (busy) step_clk();
    end
    if (busy) begin
      fail($sformatf("outputs still pending after %0d cycles: %0d LLR frames, %0d label beats, %0d decoded frames",
                     limit, llr_queue.size(), label_queue.size(), decoder_queue.size()));
    end
    wait_edges(32);
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    for (logic [7:0] address = 8'h00; address <= 8'h3C; address += 4) axi_read(address, data);
  endtask

  task automatic require_counts(int drops, int overruns, int stales, int shorts, int longs, int expired = 0);
    require_register(ADDR_DROPS, drops, "DROP_COUNT");
    require_register(ADDR_OVERRUNS, overruns, "OVERRUN_COUNT");
    require_register(ADDR_STALES, stales, "STALE_COUNT");
    require_register(ADDR_SHORTS, shorts, "SHORT_COUNT");
    require_register(ADDR_LONGS, longs, "LONG_COUNT");
    require_register(ADDR_EXPIRED, expired, "EXPIRED_COUNT");
  endtask

  task automatic report_frame_interval(string label);
    real interval;
    if (llr_last_times.size() < 2) begin
      fail("fewer than two frames reached the decoder port");
      return;
    end
    interval = (llr_last_times[llr_last_times.size() - 1] - llr_last_times[0]) / (llr_last_times.size() - 1);
    $display("%s %0.4f", label, interval);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    for (int beat = 0; beat < FRAME_BEATS; beat++) preset_beats.push_back(frame_vectors[beat][95:0]);
    compare_frame_file = 1'b1;
    decoder_file_frame = 1'b1;
    noise_amplitude = 24;
    send_beats(8 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(4000);
    report_frame_interval("FIGURE frame_ns");
    read_all_registers();
    require_register(ADDR_FRAMES, 8, "FRAME_COUNT");
    require_counts(0, 0, 0, 0, 0);
    require_register(ADDR_STATUS, 0, "STATUS");
  endtask

  task automatic test_spare();
    decoder_latency = 16;
    noise_amplitude = 30;
    send_beats(6 * FRAME_BEATS, CADENCE_EVERY2);
    drain(4000);
    report_frame_interval("spare: frame interval at a beat every second cycle, ns:");
    $display("spare: frame period at the specified cadence %0.3f ns", frame_period * period_ns);
    require_register(ADDR_FRAMES, 6, "FRAME_COUNT");
    require_counts(0, 0, 0, 0, 0);
  endtask

  bit background_stop = 1'b0;

  task automatic axi_background();
    while (!background_stop) begin
      repeat (rng_test.between(1, 6)) axi_post_random();
      repeat (rng_test.between(1, 24)) step_aclk();
    end
  endtask

  // Reads of any offset, writes that change nothing: read-only and unlisted
  // offsets, and configuration bits or bytes that the write leaves alone.
  task automatic axi_post_random();
    int choice;
    int id;
    logic [7:0] address;
    choice = rng_test.below(10);
    address = 8'(4 * rng_test.below(64) + (rng_test.chance(20) ? rng_test.below(4) : 0));
    if (choice < 5) begin
      axi_post_read(address, id);
    end else if (choice < 7) begin
      if (write_response(address) != RESP_OKAY) axi_post_write(address, rng_test.next(), 4'hF, id);
    end else if (choice == 7) begin
      axi_post_write(ADDR_CONFIG, config_value | (rng_test.next() & 32'hFFFF_FFF0), 4'hF, id);
    end else if (choice == 8) begin
      axi_post_write(ADDR_NOISE_TC, rng_test.next(), 4'b1100, id);
    end else begin
      axi_post_write(ADDR_CONFIG, rng_test.next(), 4'b1110, id);
    end
  endtask

  task automatic test_stalls();
    bit harsh;
    harsh = (seed % 2) == 0;
    decoder_ready_percent = harsh ? 8 : 60;
    decoder_valid_percent = 60;
    decoder_valid_on_ready = 1'b1;
    decoder_latency = harsh ? 400 : 60;
    pcs_ready_percent = harsh ? 12 : 55;
    axi_valid_percent = 40;
    axi_valid_on_ready = 1'b1;
    axi_bready_percent = 35;
    axi_rready_percent = 35;
    noise_amplitude = 28;
    fork
      begin
        send_beats((harsh ? 8 : 6) * FRAME_BEATS, harsh ? CADENCE_WORKLOAD : CADENCE_RANDOM);
        background_stop = 1'b1;
      end
      axi_background();
    join
    drain(12000);
    axi_valid_percent = 100;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    read_all_registers();
    if (harsh && total_dropped == 0) fail("stalls: the slow decoder caused no drop");
    if (harsh && total_expired == 0) fail("stalls: the slow decoder and PCS caused no expiry");
    $display("stalls: valid raised in the cycle after ready fell: dec_bit %0d, AW %0d, W %0d, AR %0d",
             bits_after_fall, requests_after_fall[0], requests_after_fall[1], requests_after_fall[2]);
    if (bits_after_fall == 0) fail("stalls: no decoded beat offered in the cycle after dec_bit_ready fell");
    if (requests_after_fall[0] == 0 || requests_after_fall[1] == 0 || requests_after_fall[2] == 0) begin
      fail("stalls: an AXI request channel never saw valid in the cycle after ready fell");
    end
    if (!harsh) counters_apart();
  endtask

  // Every counter is read at random while EXPIRED_COUNT climbs to 128 and
  // SHORT_COUNT stays at 1. The count is taken past 127 so that the two
  // differ in bit 7 as well, where a read decode fault can hide.
  task automatic counters_apart();
    watchdog_edges = 60000;
    axi_write(ADDR_COMMAND, 32'h2);
    wait_edges(12);
    decoder_ready_percent = 100;
    decoder_valid_percent = 100;
    decoder_latency = 48;
    pcs_ready_percent = 100;
    axi_valid_percent = 40;
    axi_bready_percent = 35;
    axi_rready_percent = 35;

    // one short frame, then frames lost until 128 have expired
    decoder_actions = '{ACTION_SHORT};
    repeat (132) decoder_actions.push_back(ACTION_LOSE);
    background_stop = 1'b0;
    fork
      begin
        send_beats(133 * FRAME_BEATS, CADENCE_EVERY2);
        background_stop = 1'b1;
      end
      axi_background();
    join
    drain(6000);
    axi_valid_percent = 100;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    read_all_registers();
    require_register(ADDR_FRAMES, 133, "FRAME_COUNT after the lost frames");
    require_counts(0, 0, 0, 1, 0, 128);
    $display("stalls: SHORT_COUNT %0d and EXPIRED_COUNT %0d at the last reads", core_model[0][REG_SHORTS],
             core_model[0][REG_EXPIRED]);
  endtask

  task automatic test_allowance();
    int within_drops;
    int edge_drops;
    int edge_expiries;
    int drops;
    int expiries;
    if (K_LLR == 0 || K_BIT == 0) begin
      fail("allowance: K_llr and K_bit are not set in the bench");
      return;
    end
    decoder_allowance = 1'b1;
    noise_amplitude = 20;

    // exactly at both allowances
    send_beats(6 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(6000);
    within_drops = total_dropped;
    if (within_drops != 0) fail($sformatf("allowance: %0d frames dropped within the allowances", within_drops));
    if (allowance_misses != 0) fail($sformatf("allowance: %0d handshakes missed their planned edge", allowance_misses));
    if (total_expired != 0) fail($sformatf("allowance: %0d frames expired within the allowances", total_expired));
    require_register(ADDR_DROPS, 0, "DROP_COUNT within the allowances");
    require_register(ADDR_EXPIRED, 0, "EXPIRED_COUNT within the allowances");

    // one cycle beyond both
    decoder_llr_extra = 1;
    decoder_bit_extra = 1;
    send_beats(4 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(6000);
    edge_drops = total_dropped - within_drops;
    edge_expiries = total_expired;

    // far beyond A_bit alone, where frames expire and none drop
    drops = total_dropped;
    expiries = total_expired;
    decoder_llr_extra = 0;
    decoder_bit_extra = frame_period / 2;
    send_beats(6 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(8000);
    if (total_dropped != drops) fail("allowance: frames dropped with only the decoded frames late");
    if (total_expired == expiries) fail("allowance: no expiry far beyond A_bit");
    expiries = total_expired - expiries;

    // far beyond A_llr, where frames must drop
    drops = total_dropped;
    decoder_llr_extra = frame_period / 4;
    decoder_bit_extra = 0;
    send_beats(6 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(8000);
    if (total_dropped == drops) fail("allowance: no drop far beyond A_llr");
    read_all_registers();
    $display("allowance: K_llr %0d, K_bit %0d, T %0d; one cycle beyond: %0d dropped, %0d expired", K_LLR, K_BIT,
             frame_period, edge_drops, edge_expiries);
    $display("allowance: far beyond A_bit: %0d expired; far beyond A_llr: %0d dropped", expiries, total_dropped - drops);
  endtask

  task automatic test_decoder_errors();
    decoded_frame late;
    decoded_frame stale;
    longint deadline;
    decoder_latency = 24;
    decoder_actions = '{ACTION_NORMAL, ACTION_LOSE, ACTION_REPEAT, ACTION_SHORT, ACTION_LONG};
    fork
      send_beats(10 * FRAME_BEATS, CADENCE_EVERY3);
      begin
        // late answer for the lost frame once frame 5 has claimed its slot,
        // then a frame for a slot that is not waiting
        while (decoder_rx_frames < 5 || decoder_queue.size() > 0) step_clk();
        deadline = cycle + 4 * frame_period;
        while (!admitted_records[1].expired && cycle < deadline) step_clk();
        wait_edges(200);
        late = new(2'd1, LLR_BEATS);
        for (int beat = 0; beat < LLR_BEATS; beat++) late.bits[beat] = {rng_test.next(), rng_test.next()};
        late.release_edge = cycle;
        decoder_queue.push_back(late);
        while (decoder_queue.size() > 0) step_clk();
        wait_edges(40);
        stale = new(2'd0, LLR_BEATS);
        for (int slot = 3; slot >= 0; slot--) begin
          if (!slot_waiting[slot]) stale.tag = slot[1:0];
        end
        stale.release_edge = cycle;
        decoder_queue.push_back(stale);
      end
    join
    drain(8000);
    read_all_registers();
    $display("decoder_errors: stale %0d, short %0d, long %0d, dropped %0d, expired %0d", core_model[0][REG_STALES],
             core_model[0][REG_SHORTS], core_model[0][REG_LONGS], core_model[0][REG_DROPS], core_model[0][REG_EXPIRED]);
    if (core_model[0][REG_STALES] < 2 || core_model[0][REG_SHORTS] != 1 || core_model[0][REG_LONGS] != 1) begin
      fail($sformatf("decoder_errors: cases not all reached (stale %0d short %0d long %0d)",
                     core_model[0][REG_STALES], core_model[0][REG_SHORTS], core_model[0][REG_LONGS]));
    end
    require_register(ADDR_DROPS, 0, "DROP_COUNT after the lost frame");
    require_register(ADDR_EXPIRED, 1, "EXPIRED_COUNT after the lost frame");
    if (admitted_records[1].claim_state != CLAIM_NOT_STARTED) fail("decoder_errors: the lost frame 1 did not expire unstarted");

    // Decoded frames out of order. Every third frame is held back and
    // returned after the next one, so that each slot in turn overtakes a
    // waiting slot while frames keep arriving.
    for (int group = 0; group < 4; group++) begin
      decoder_actions.push_back(ACTION_HOLD);
      decoder_actions.push_back(ACTION_NORMAL);
      decoder_actions.push_back(ACTION_NORMAL);
    end
    send_beats(12 * FRAME_BEATS, CADENCE_WORKLOAD);
    drain(6000);
    read_all_registers();
    $display("decoder_errors: slots that overtook a waiting slot %b", overtaking_slots);
    if (overtaking_slots != 4'hF) fail("decoder_errors: not every slot was resolved ahead of a waiting slot");

    // LLR readout stopped while the other buffer fills and two frames drop,
    // once for each buffer
    for (int buffer = 0; buffer < 2; buffer++) begin
      int drops;
      if (admitted_count % 2 != buffer) begin
        send_beats(FRAME_BEATS, CADENCE_WORKLOAD);
        drain(4000);
      end
      drops = total_dropped;
      decoder_ready_percent = 0;
      fork
        send_beats(5 * FRAME_BEATS, CADENCE_WORKLOAD);
        begin
          while (total_dropped < drops + 2 || frame_position < 64) step_clk();
          decoder_ready_percent = 100;
        end
      join
      drain(6000);
    end
    read_all_registers();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int id;
    longint deadline;
    bit reached;

    // every store busy when the reset arrives
    decoder_ready_percent = 12;
    decoder_latency = 480;
    pcs_ready_percent = 50;
    reached = 1'b0;
    fork
      send_beats(10 * FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        deadline = cycle + 8 * frame_period;
        while (cycle < deadline && !reached) begin
          step_clk();
          reached = frame_position >= 40 && frame_position <= 90 && llr_beat >= 6 && llr_beat <= 26 &&
                    decoder_queue.size() >= 2 && bits_active && bits_beat >= 4 && bits_beat <= 28;
        end
        eq_stop = 1'b1;
      end
    join
    eq_stop = 1'b0;
    if (!reached) fail("core_reset: no moment with a frame in every stage");
    $display("core_reset: reset at beat %0d of a frame, LLR beat %0d, decoded beat %0d, %0d frames in the decoder",
             frame_position, llr_beat, bits_beat, decoder_queue.size());

    // reset with accesses held and answered
    rst_n <= 1'b0;
    wait_edges(8);
    axi_post_read(ADDR_CONFIG, id);
    axi_post_read(ADDR_STATUS, id);
    axi_post_read(ADDR_FRAMES, id);
    wait_edges(32);
    if (status_reads_in_reset == 0) fail("core_reset: STATUS was not answered during the core reset");

    // A transfer on every port in the first cycle after the reset. The beat
    // at r + 1 must be ignored, the one at r + 2 starts frame 0, and the
    // decoded frame offered from r + 2 names no waiting slot.
    rst_n <= 1'b1;
    write_edges.delete();
    axi_post_read(ADDR_NOISE0, id);
    axi_post_write(ADDR_NOISE_TC, noise_tc_value, 4'hF, id);
    step_clk();
    eq_valid <= 1'b1;
    eq_sample <= next_beat();
    begin
      decoded_frame early;
      early = new(2'd2, LLR_BEATS);
      decoder_queue.push_back(early);
    end
    step_clk();
    eq_sample <= next_beat();
    last_beat_edge = cycle + 1;
    step_clk();
    eq_valid <= 1'b0;
    while (writes_done != writes_issued || !bits_active) step_clk();
    $display("core_reset: core running from edge %0d, first decoded beat at %0d, AXI write at %0d",
             core_release_edge, first_decoded_edge, write_edges[0]);
    send_beats(3 * FRAME_BEATS - 1, CADENCE_WORKLOAD);
    drain(6000);
    read_all_registers();
    require_register(ADDR_STALES, 1, "STALE_COUNT after the decoded frame at the reset edge");

    // configuration kept, slips held through a second reset that arrives
    // after a slip and a clear
    axi_write(ADDR_COMMAND, 32'h3);
    wait_edges(12);
    axi_write(ADDR_CONFIG, 32'h0000_0009);
    axi_write(ADDR_NOISE_TC, 32'h0000_3A25);
    fork
      send_beats(FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        wait_frame_position(70);
        eq_stop = 1'b1;
      end
    join
    eq_stop = 1'b0;
    rst_n <= 1'b0;
    wait_edges(6);
    write_edges.delete();
    axi_post_write(ADDR_COMMAND, 32'h1, 4'hF, id);
    wait_edges(16);
    rst_n <= 1'b1;
    axi_post_write(ADDR_COMMAND, 32'h1, 4'hF, id);
    while (writes_done != writes_issued) step_clk();
    $display("core_reset: slips taken at edges %0d and %0d, core running from edge %0d", write_edges[0], write_edges[1],
             core_release_edge);
    wait_edges(12);
    if (slips_pending != 2) fail($sformatf("core_reset: %0d slips pending after the reset, expected 2", slips_pending));
    for (int pair = 0; pair < 4; pair++) require_register(ADDR_NOISE0 + 4 * pair, 32'h8000, "NOISE_EST after the core reset");
    require_register(ADDR_CONFIG, 32'h9, "CONFIG after the core reset");
    require_register(ADDR_NOISE_TC, 32'h3A25, "NOISE_TC after the core reset");
    step_clk();
    send_beats(2 * FRAME_BEATS + 2, CADENCE_WORKLOAD);
    drain(6000);
    read_all_registers();
    require_register(ADDR_FRAMES, 2, "FRAME_COUNT after the second reset");

    // odd numbers of commands taken before a reset
    decoder_ready_percent = 100;
    decoder_latency = 48;
    pcs_ready_percent = 100;
    axi_write(ADDR_COMMAND, 32'h1);
    wait_edges(12);
    send_beats(20, CADENCE_WORKLOAD);
    wait_edges(12);
    core_reset(8);
    restart_with_frame("one slip taken before the reset");

    send_beats(20, CADENCE_WORKLOAD);
    axi_write(ADDR_COMMAND, 32'h2);
    wait_edges(12);
    core_reset(8);
    restart_with_frame("one clear before the reset");

    for (int count = 0; count < 3; count++) axi_write(ADDR_COMMAND, 32'h1);
    wait_edges(12);
    if (slips_pending != 3) fail($sformatf("core_reset: %0d slips pending before the reset, expected 3", slips_pending));
    core_reset(8);
    restart_with_frame("three slips pending at the reset");

    // A command carried out at the last aclk edge before the reset edge, or
    // at the one before, has reached the core and goes with the reset.
    for (int gap = 0; gap < 2; gap++) begin
      axi_post_write(ADDR_COMMAND, (gap == 0) ? 32'h1 : 32'h3, 4'hF, id);
      while (s_axi_bvalid !== 1'b1) step_clk();
      if (gap == 1) step_clk();
      core_reset(8);
      $display("core_reset: command response at edge %0d, reset edge %0d", b_shown_edge, core_reset_edge);
      if (core_reset_edge - b_shown_edge != gap + 1) fail("core_reset: the reset missed its edge after the command");
      restart_with_frame("a command carried out just before the reset");
    end

    // resets of one and two edges on both aclk phases, each after one slip
    for (int length = 1; length <= 2; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        axi_write(ADDR_COMMAND, 32'h1);
        wait_edges(12);
        send_beats(8, CADENCE_WORKLOAD);
        wait_edges(12);
        while (aclk !== phase[0]) step_clk();
        core_reset(length);
        restart_with_frame($sformatf("a reset of %0d edges after one slip", length));
      end
    end
  endtask

  // The first beat is sampled at r + 2, so that a spurious slip or clear
  // right after the reset shifts the frame or loses its count.
  task automatic restart_with_frame(string what);
    step_clk();
    step_clk();
    send_beats(FRAME_BEATS, CADENCE_WORKLOAD);
    drain(4000);
    require_register(ADDR_FRAMES, 1, $sformatf("FRAME_COUNT after %s", what));
    require_counts(0, 0, 0, 0, 0);
  endtask

  task automatic test_axi_reset();
    int id;
    logic [31:0] data;
    axi_write(ADDR_CONFIG, 32'h0000_0009);
    axi_write(ADDR_NOISE_TC, 32'h0000_3A25);

    // AXI reset in mid-frame with a write half issued
    fork
      send_beats(4 * FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        while (!(frame_position == 40 && total_admitted == 2)) step_clk();
        while (aclk !== 1'b1) step_clk();
        aw_queue.push_back(ADDR_CONFIG);
        writes_issued++;
        repeat (3) step_aclk();
        if (aw_queue.size() != 0) fail("axi_reset: the write address was not taken before the reset");
        aresetn <= 1'b0;
        repeat (6) step_aclk();
        aresetn <= 1'b1;
        repeat (4) step_aclk();
        require_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the AXI reset");
        require_register(ADDR_NOISE_TC, NOISE_TC_RESET, "NOISE_TC after the AXI reset");
      end
    join
    drain(6000);
    read_all_registers();
    require_register(ADDR_FRAMES, 4, "FRAME_COUNT across the AXI reset");

    // AXI reset abandons a core read held by the core reset
    rst_n <= 1'b0;
    wait_edges(6);
    axi_post_read(ADDR_FRAMES, id);
    repeat (4) step_aclk();
    aresetn <= 1'b0;
    repeat (4) step_aclk();
    aresetn <= 1'b1;
    repeat (4) step_aclk();
    rst_n <= 1'b1;
    wait_edges(40);
    require_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
    send_beats(FRAME_BEATS, CADENCE_WORKLOAD);
    drain(4000);
    read_all_registers();

    // One of each command and then two of each before each reset. The AXI
    // reset comes first, and with one of each the core reset follows an
    // odd count since the AXI reset and then since the core reset.
    for (int count = 1; count <= 2; count++) begin
      commands_then_axi_reset(count);
      issue_commands(count);
      core_reset(8);
      restart_with_frame($sformatf("%0d of each command since the AXI reset", count));
      if (count == 1) begin
        issue_commands(1);
        core_reset(8);
        restart_with_frame("one of each command since the core reset");
      end
    end
  endtask

  task automatic issue_commands(int count);
    repeat (count) axi_write(ADDR_STATUS, STICKY_BITS);
    repeat (count) axi_write(ADDR_COMMAND, 32'h2);
    repeat (count) axi_write(ADDR_COMMAND, 32'h1);
    wait_edges(12);
  endtask

  // An AXI reset in mid-frame after the commands, with a counter and a
  // sticky bit set. A stale decoded frame for the slot being written sets
  // both. The reset must leave every core register and frame boundary alone.
  task automatic commands_then_axi_reset(int count);
    int admitted;
    issue_commands(count);
    admitted = total_admitted;
    fork
      send_beats(2 * FRAME_BEATS + count, CADENCE_WORKLOAD);
      begin
        decoded_frame stale;
        while (!(total_admitted > admitted && frame_position >= 8)) step_clk();
        stale = new(writing_record.slot[1:0], LLR_BEATS);
        stale.release_edge = cycle;
        decoder_queue.push_back(stale);
        while (!(total_admitted > admitted + 1 && frame_position == 60)) step_clk();
        if (core_model[0][REG_FRAMES] == 0 || core_model[0][REG_STALES] == 0 || core_model[0][REG_STATUS] == 0) begin
          fail("axi_reset: no counter or sticky bit set before the AXI reset");
        end
        while (aclk !== 1'b1) step_clk();
        aresetn <= 1'b0;
        repeat (4) step_aclk();
        aresetn <= 1'b1;
        repeat (4) step_aclk();
      end
    join
    drain(4000);
    read_all_registers();
    require_register(ADDR_FRAMES, 2, $sformatf("FRAME_COUNT across an AXI reset after %0d of each command", count));
    require_register(ADDR_STALES, 1, $sformatf("STALE_COUNT across an AXI reset after %0d of each command", count));
    require_register(ADDR_STATUS, 1 << BIT_STALE, $sformatf("STATUS across an AXI reset after %0d of each command", count));
  endtask

  task automatic test_slicer_edges();
    logic [11:0] samples [$];

    // every decision and fold boundary, both extremes among them
    for (int value = -2048; value < 2048; value += 64) begin
      samples.push_back(value[11:0]);
      samples.push_back(12'(value + 63));
    end
    for (int number = 0; number < samples.size() / 8; number++) begin
      logic [95:0] beat;
      for (int index = 0; index < 8; index++) beat[12*index +: 12] = samples[8 * number + (index + number) % 8];
      preset_beats.push_back(beat);
    end

    // Clip at every level. The estimates are driven to both ends with
    // k = 0, and then swept through every leading-one position with k = 3.
    pair_mode = '{PAIR_EXACT, PAIR_WORST, PAIR_NOISY, PAIR_NOISY};
    noise_amplitude = 40;
    decoder_latency = 16;
    axi_write(ADDR_NOISE_TC, 32'h0000_0F00);
    axi_write(ADDR_CONFIG, 32'h0);
    for (int clip = 0; clip < 16; clip++) begin
      fork
        send_beats(FRAME_BEATS, CADENCE_EVERY2);
        begin
          wait_frame_position(60);
          axi_write(ADDR_CONFIG, (clip + 1) % 16);
          if (clip == 8) begin
            require_register(ADDR_NOISE0, 32'h0000, "NOISE_EST0 after exact points with k = 0");
            require_register(ADDR_NOISE0 + 4, 32'h8000, "NOISE_EST1 after the largest errors with k = 0");
            axi_write(ADDR_NOISE_TC, 32'h0000_0F33);
            pair_mode = '{PAIR_NOISY, PAIR_EXACT, PAIR_NOISY, PAIR_NOISY};
          end
        end
      join
    end
    drain(4000);
    read_all_registers();
    require_register(ADDR_NOISE0 + 4, 32'h0000, "NOISE_EST1 after exact points with k = 3");
    require_counts(0, 0, 0, 0, 0);

    // low noise with k of 0, 1 and 2, down through every position
    for (int position = 0; position < 16; position++) begin
      scale_reached[position] = 1'b0;
      scale_shown[position] = 1'b0;
    end
    axi_write(ADDR_CONFIG, 32'hF);
    axi_write(ADDR_NOISE_TC, 32'h0000_2110);
    pair_mode = '{PAIR_LOW, PAIR_LOW, PAIR_LOW, PAIR_LOW};
    send_beats(2 * FRAME_BEATS, CADENCE_EVERY2);
    drain(4000);
    read_all_registers();
    begin
      logic [15:0] reached;
      logic [15:0] shown;
      for (int position = 0; position < 16; position++) begin
        reached[position] = scale_reached[position];
        shown[position] = scale_shown[position];
      end
      $display("slicer_edges: leading-one positions 15 to 0 with unclipped LLRs %b, nonzero %b", reached, shown);
    end
    for (int position = 0; position < 16; position++) begin
      if (!scale_reached[position]) fail($sformatf("slicer_edges: no unclipped LLR at leading-one position %0d", position));
      if (position >= SCALE_VISIBLE && !scale_shown[position]) begin
        fail($sformatf("slicer_edges: no nonzero unclipped LLR at leading-one position %0d", position));
      end
    end
  endtask

  task automatic slip_with_gap(int parity);
    wait_edges(6);
    axi_write(ADDR_COMMAND, 32'h1);
    wait_edges(12);
    while ((cycle % 2) != parity) step_clk();
  endtask

  // Bursts of 300 beats one cycle apart, each followed by 300 quiet cycles in
  // which the FIFO drains, leave at most 95 erased beats behind one entry, so
  // no beat is lost on the way to 0xFFFF.
  localparam int SATURATION_BURST = 300;

  function automatic int erased_beats();
    int least;
    least = -1;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      if (variants_alive[variant] && (least < 0 || total_erased[variant] < least)) least = total_erased[variant];
    end
    return least;
  endfunction

  function automatic bit overruns_saturated();
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
      if (variants_alive[variant] && core_model[variant][REG_OVERRUNS] != 16'hFFFF) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic saturation_burst();
    send_beats(SATURATION_BURST, CADENCE_BURST);
    wait_edges(SATURATION_BURST);
  endtask

  // The decoder takes no LLR beat during the bursts, so that every frame
  // after the first two is dropped and only the counters are followed. This
  // takes about 144,000 cycles.
  task automatic saturate_overruns();
    int erased;
    watchdog_edges = cycle + 160000;
    axi_write(ADDR_COMMAND, 32'h2);
    wait_edges(12);
    require_register(ADDR_OVERRUNS, 0, "OVERRUN_COUNT before saturation");

    // up to 0xFFFF, and two bursts beyond
    decoder_ready_percent = 0;
    while (!overruns_saturated()) saturation_burst();
    require_register(ADDR_OVERRUNS, 32'hFFFF, "OVERRUN_COUNT at saturation");
    erased = erased_beats();
    repeat (2) saturation_burst();
    if (erased_beats() - erased < SATURATION_BURST) fail("saturation: too few erasures past 0xFFFF");
    require_register(ADDR_OVERRUNS, 32'hFFFF, "OVERRUN_COUNT after erasures past 0xFFFF");
    decoder_ready_percent = 100;
    read_all_registers();

    // clear from 0xFFFF, then count again from 0
    axi_write(ADDR_COMMAND, 32'h2);
    wait_edges(12);
    require_register(ADDR_OVERRUNS, 0, "OVERRUN_COUNT cleared from 0xFFFF");
    erased = erased_beats();
    send_beats(14, CADENCE_BURST);
    send_beats(beats_to_frame_end(), CADENCE_EVERY3);
    drain(4000);
    if (erased_beats() == erased) fail("saturation: the burst after the clear erased no beat");
    read_all_registers();
  endtask

  task automatic test_overrun();
    logic [31:0] status_value;
    int id;
    int drops;
    decoder_latency = 16;

    // beats one cycle apart inside a frame, then a slow cadence to drain
    send_beats(40, CADENCE_EVERY3);
    send_beats(14, CADENCE_BURST);
    send_beats(beats_to_frame_end(), CADENCE_EVERY3);
    if (total_erased[0] == 0 && total_erased[FIFO_VARIANTS - 1] == 0) fail("overrun: the burst erased no beat");
    drain(4000);
    axi_read(ADDR_STATUS, status_value);
    if (status_value[BIT_OVERRUN] !== 1'b1) fail("STATUS.overrun not set after the first burst");
    axi_write(ADDR_STATUS, STICKY_BITS);
    require_register(ADDR_STATUS, 0, "STATUS after writing ones");

    // slips on both aclk phases, then two slips before one beat
    send_beats(30, CADENCE_WORKLOAD);
    slip_with_gap(0);
    send_beats(30, CADENCE_WORKLOAD);
    slip_with_gap(1);
    send_beats(30, CADENCE_WORKLOAD);
    wait_edges(6);
    axi_write(ADDR_COMMAND, 32'h1);
    axi_write(ADDR_COMMAND, 32'h1);
    wait_edges(12);
    send_beats(beats_to_frame_end(), CADENCE_WORKLOAD);

    // configuration in mid-frame, and a second burst
    send_beats(20, CADENCE_EVERY3);
    send_beats(10, CADENCE_BURST);
    send_beats(beats_to_frame_end(), CADENCE_EVERY3);
    fork
      send_beats(2 * FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        wait_frame_position(60);
        axi_write(ADDR_CONFIG, 32'h7);
        axi_write(ADDR_NOISE_TC, 32'h1234);
      end
    join

    // read and write of one register in one cycle
    while (aclk !== 1'b1) step_clk();
    axi_post_write(ADDR_CONFIG, 32'h5, 4'hF, id);
    axi_post_read(ADDR_CONFIG, id);
    while (reads_done != reads_issued || writes_done != writes_issued) step_clk();
    if (meetings == 0) fail("overrun: the CONFIG read and write were not accepted in one cycle");

    drain(4000);
    read_all_registers();
    axi_read(ADDR_STATUS, status_value);
    if (status_value[BIT_OVERRUN] !== 1'b1) fail("STATUS.overrun not set after the second burst");

    // slip and clear together, then the status cleared
    axi_write(ADDR_COMMAND, 32'h3);
    wait_edges(12);
    require_register(ADDR_OVERRUNS, 0, "OVERRUN_COUNT after COMMAND.clear");
    require_register(ADDR_FRAMES, 0, "FRAME_COUNT after COMMAND.clear");
    send_beats(FRAME_BEATS + 1, CADENCE_WORKLOAD);
    drain(4000);
    axi_write(ADDR_STATUS, STICKY_BITS);
    require_register(ADDR_STATUS, 0, "STATUS after writing ones");
    require_register(ADDR_FRAMES, 1, "FRAME_COUNT after the clear");
    read_all_registers();

    // bursts across four frame ends, so that erasures run on into the next frame
    for (int crossing = 0; crossing < 4; crossing++) begin
      send_beats(FRAME_BEATS - frame_position - 8 - 2 * crossing, CADENCE_EVERY3);
      send_beats(24, CADENCE_BURST);
    end
    send_beats(beats_to_frame_end(), CADENCE_EVERY3);
    drain(4000);
    read_all_registers();
    begin
      bit crossed;
      crossed = 1'b0;
      for (int variant = 0; variant < FIFO_VARIANTS; variant++) begin
        if (variants_alive[variant] && crossing_slots[variant] == 4'hF) crossed = 1'b1;
      end
      if (!crossed) fail("overrun: erasures did not run on into a new frame in every slot");
    end

    // a burst in a frame dropped behind an unread buffer
    drops = total_dropped;
    decoder_ready_percent = 0;
    fork
      begin
        send_beats(2 * FRAME_BEATS + 40, CADENCE_EVERY3);
        send_beats(16, CADENCE_BURST);
        send_beats(beats_to_frame_end(), CADENCE_EVERY3);
      end
      begin
        while (total_dropped == drops || frame_position < 64) step_clk();
        decoder_ready_percent = 100;
      end
    join
    drain(4000);
    read_all_registers();
    if (dropped_erasures == 0) fail("overrun: the burst in the dropped frame erased no beat");

    saturate_overruns();
  endtask

  function automatic void require_claim_state(int number, int state, string what);
    if (number >= admitted_records.size()) begin
      fail($sformatf("expiry: frame %0d (%s) was never admitted", number, what));
    end else if (admitted_records[number].claim_state != state) begin
      fail($sformatf("expiry: frame %0d (%s) has claim state %0d, expected %0d", number, what,
                     admitted_records[number].claim_state, state));
    end
  endfunction

  task automatic wait_admitted(int number, string what);
    longint deadline;
    deadline = cycle + 8 * frame_period;
    while (admitted_count <= number && cycle < deadline) step_clk();
    if (admitted_count <= number) fail($sformatf("expiry: frame %0d was not admitted in time (%s)", number, what));
  endtask

  // Call with the decoder paused behind a partial frame. Decoding resumes in
  // the cycle after the claim's first beat, so that the next decoded beat is
  // taken exactly at the claim edge if dec_bit_ready is high.
  task automatic resume_after_claim(int number, bit send_rest);
    decoded_frame rest;
    wait_admitted(number + 4, "claim of a partial frame");
    if (admitted_count <= number + 4) return;
    rest = partial_rests.pop_front();
    if (send_rest) begin
      rest.release_edge = cycle;
      decoder_queue.push_front(rest);
    end
    decoder_paused = 1'b0;
    wait_edges(4);
    if (decoded_start_edge != admitted_records[number].claim_edge) begin
      fail($sformatf("expiry: decoding resumed at edge %0d, not at the claim edge %0d of frame %0d", decoded_start_edge,
                     admitted_records[number].claim_edge, number));
    end
  endtask

  function automatic bit last_beat_next(int number);
    if (label_queue.size() == 0) return 1'b0;
    return label_queue[0].record.number == number && label_queue[0].beat == FRAME_BEATS - 1 && !label_queue[0].blank;
  endfunction

  // Call with a decoded frame held at the head of the decoder queue and
  // frames sent every third cycle. Its first beat is offered at t0 + offset
  // of frame number + 4, which claims the slot of frame number at t0 + 2.
  task automatic release_at_claim(int number, int offset);
    longint t0;
    wait_admitted(number + 3, "frame before a claim");
    while (frame_position != FRAME_BEATS - 1 || admitted_count != number + 4) step_clk();
    t0 = last_beat_edge + 6;
    if (decoder_queue.size() == 0) begin
      fail($sformatf("expiry: no decoded frame waits before the claim of frame %0d", number));
      return;
    end
    decoder_queue[0].release_edge = t0 + offset;
    while (cycle < t0 + offset) step_clk();
    $display("expiry: held decoded frame starts at t0 + %0d of frame %0d", decoded_start_edge - t0, number + 4);
    if (decoded_start_edge != t0 + offset) fail("expiry: the held decoded frame did not start at the planned edge");
    wait_admitted(number + 4, "claim after a held decoded frame");
    if (admitted_count <= number + 4 || admitted_records[number + 4].admit_edge != t0) fail("expiry: t0 was not where planned");
  endtask

  // Holds the frame's last PCS beat at the port until the frame four
  // places later is admitted at t0, and lets it be taken at t0 + offset.
  task automatic steer_last_beat(int number, int offset);
    longint t0;
    while (!last_beat_next(number)) step_clk();
    pcs_force = 0;
    pcs_ready <= 1'b0;
    wait_admitted(number + 4, "claim of a held frame");
    if (admitted_count <= number + 4) return;
    t0 = admitted_records[number + 4].admit_edge;
    repeat (offset - 1) step_clk();
    if (pcs_valid !== 1'b1 || pcs_last !== 1'b1) fail($sformatf("expiry: pcs_last of frame %0d is not waiting", number));
    pcs_force = 1;
    pcs_ready <= 1'b1;
    step_clk();
    pcs_force = -1;
    $display("expiry: pcs_last of frame %0d taken at t0 + %0d of frame %0d", number,
             admitted_records[number].end_edge - t0, number + 4);
    if (admitted_records[number].end_edge != t0 + offset) fail("expiry: pcs_last was not taken at the planned edge");
  endtask

  task automatic test_expiry();
    logic [31:0] status_value;
    int first;
    watchdog_edges = 40000;
    decoder_latency = 48;
    noise_amplitude = 24;

    // Frame 0 is lost for good, then frames 5 to 8. Each expires unstarted
    // when the frame four places later claims its slot.
    decoder_actions = '{ACTION_LOSE, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL,
                        ACTION_LOSE, ACTION_LOSE, ACTION_LOSE, ACTION_LOSE};
    send_beats(13 * FRAME_BEATS, CADENCE_EVERY3);
    drain(6000);
    read_all_registers();
    for (int number = 0; number < 13; number++) begin
      require_claim_state(number, (number == 0 || (number >= 5 && number <= 8)) ? CLAIM_NOT_STARTED : 0, "lost frames");
    end
    if (total_blank != 5) fail($sformatf("expiry: %0d blank frames, expected 5", total_blank));
    require_register(ADDR_FRAMES, 13, "FRAME_COUNT after lost frames");
    require_counts(0, 0, 0, 0, 0, 5);
    require_register(ADDR_STATUS, 1 << BIT_EXPIRED, "STATUS after lost frames");

    // clearing the new bit and counter
    axi_write(ADDR_STATUS, 1 << BIT_EXPIRED);
    require_register(ADDR_STATUS, 0, "STATUS after clearing expired");
    axi_write(ADDR_COMMAND, 32'h2);
    wait_edges(12);
    require_register(ADDR_EXPIRED, 0, "EXPIRED_COUNT after COMMAND.clear");

    // Decoded frames that stop partway, after 6 and after 21 beats. Each is
    // closed at its claim and padded with labels 0. The rest of the first
    // is sent from the claim edge on and is stale, that of the second never.
    // The padding takes the resolver for up to 208 cycles, so the stream
    // pauses for a frame after each claim to let the next frame end in time.
    first = admitted_count;
    partial_lengths = '{6, 21};
    decoder_actions = '{ACTION_PARTIAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_PARTIAL};
    fork
      begin
        send_beats(5 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(4 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(FRAME_BEATS, CADENCE_EVERY3);
      end
      begin
        resume_after_claim(first, 1'b1);
        resume_after_claim(first + 4, 1'b0);
      end
    join
    drain(6000);
    read_all_registers();
    for (int number = first; number < first + 10; number++) begin
      require_claim_state(number, (number == first || number == first + 4) ? CLAIM_STARTED : 0, "partial frames");
    end
    require_counts(0, 0, 1, 0, 0, 2);

    // Decoded frames held back until their claim. The first beat of one is
    // taken at c - 1, so that it is closed after that beat, and of the other
    // at c, so that it expires unstarted. The rest of each is stale.
    first = admitted_count;
    decoder_actions = '{ACTION_LATE, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_LATE};
    fork
      begin
        send_beats(5 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(4 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(FRAME_BEATS, CADENCE_EVERY3);
      end
      begin
        release_at_claim(first, 1);
        release_at_claim(first + 4, 2);
      end
    join
    drain(6000);
    read_all_registers();
    for (int number = first; number < first + 10; number++) begin
      require_claim_state(number, (number == first) ? CLAIM_STARTED : (number == first + 4) ? CLAIM_NOT_STARTED : 0,
                          "decoded frames at the claim edge");
    end
    require_counts(0, 0, 3, 0, 0, 4);

    // A frame lost for good while the next decoded frame starts six cycles
    // before the claim. That frame may go ahead of the blank frame.
    first = admitted_count;
    decoder_actions = '{ACTION_LOSE, ACTION_LATE};
    fork
      begin
        send_beats(6 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(FRAME_BEATS, CADENCE_EVERY3);
      end
      release_at_claim(first, -4);
    join
    drain(6000);
    read_all_registers();
    for (int number = first; number < first + 7; number++) begin
      require_claim_state(number, (number == first) ? CLAIM_NOT_STARTED : 0, "decoded frame just before a claim");
    end
    require_counts(0, 0, 3, 0, 0, 5);

    // The last decoded beat of a frame is taken, and pcs_ready is then held
    // low until after the frame four places later has claimed the slot.
    // That frame is lost, so it must expire in turn, whatever the late
    // pcs_last of the first one did.
    first = admitted_count;
    decoder_actions = '{ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_NORMAL, ACTION_LOSE};
    fork
      begin
        send_beats(5 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS);
        send_beats(4 * FRAME_BEATS, CADENCE_EVERY3);
      end
      begin
        wait_admitted(first, "frame to be held at the PCS port");
        while (admitted_count > first && admitted_records[first].decoded_end_edge < 0) step_clk();
        pcs_force = 0;
        pcs_ready <= 1'b0;
        wait_admitted(first + 4, "claim of a frame held at the PCS port");
        wait_edges(16);
        pcs_force = -1;
      end
    join
    drain(6000);
    read_all_registers();
    for (int number = first; number < first + 9; number++) begin
      require_claim_state(number, (number == first) ? CLAIM_ENDED : (number == first + 4) ? CLAIM_NOT_STARTED : 0,
                          "PCS held across a claim");
    end
    $display("expiry: frame %0d held at the PCS port gives labels 0 from point %0d at the latest", first,
             admitted_records[first].zero_point);
    if (admitted_records[first].zero_point >= FRAME_POINTS) fail("expiry: the frame held across its claim gave no labels 0");
    require_counts(0, 0, 3, 0, 0, 7);

    // pcs_last at t0 + 1, which ends the frame, and at t0 + 2, which is too late
    first = admitted_count;
    fork
      begin
        send_beats(5 * FRAME_BEATS, CADENCE_EVERY3);
        wait_edges(3 * FRAME_BEATS / 2);
        send_beats(FRAME_BEATS, CADENCE_EVERY3);
      end
      begin
        steer_last_beat(first, 1);
        steer_last_beat(first + 1, 2);
      end
    join
    drain(6000);
    read_all_registers();
    require_claim_state(first, 0, "pcs_last at t0 + 1");
    require_claim_state(first + 1, CLAIM_ENDED, "pcs_last at t0 + 2");
    require_counts(0, 0, 3, 0, 0, 8);
    axi_read(ADDR_STATUS, status_value);
    if (status_value[BIT_EXPIRED] !== 1'b1) fail("STATUS.expired not set after the last expiry");

    // Eight frames lost in a row, so that every slot loses two running. The
    // pcs_last of a blank frame frees nothing, so the second lost frame of
    // each slot must still expire at its claim and give its own blank frame.
    first = admitted_count;
    decoder_actions = '{ACTION_LOSE, ACTION_LOSE, ACTION_LOSE, ACTION_LOSE,
                        ACTION_LOSE, ACTION_LOSE, ACTION_LOSE, ACTION_LOSE};
    send_beats(12 * FRAME_BEATS, CADENCE_EVERY3);
    drain(6000);
    read_all_registers();
    for (int number = first; number < first + 12; number++) begin
      require_claim_state(number, (number < first + 8) ? CLAIM_NOT_STARTED : 0, "eight frames lost in a row");
    end
    require_counts(0, 0, 3, 0, 0, 16);
    $display("expiry: %0d frames expired, %0d of them unstarted, %0d closed partway; %0d blank frames overtaken",
             total_expired, total_blank, total_closed, blanks_overtaken);
  endtask

  task automatic test_reset_ports();
    longint deadline;
    int id;
    noise_amplitude = 20;
    decoder_latency = 150;
    decoder_ready_percent = 40;

    // AXI reset alone in mid-traffic. A CONFIG write and a CONFIG read are
    // offered on AW, W and AR from the edge that samples the reset and held
    // until they are taken, with both response readies high.
    fork
      send_beats(3 * FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        while (frame_position != 40) step_clk();
        while (aclk !== 1'b1) step_clk();
        axi_manual = 1'b1;
        aresetn <= 1'b0;
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= ADDR_CONFIG;
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= 32'h0000_0006;
        s_axi_wstrb <= 4'hF;
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= ADDR_CONFIG;
        s_axi_bready <= 1'b1;
        s_axi_rready <= 1'b1;
        step_aclk();
        writes_issued++;
        reads_issued++;
        repeat (5) step_aclk();
        aresetn <= 1'b1;
        deadline = cycle + 64;
        while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && cycle < deadline) begin
          step_aclk();
          if (axi_taken_edge[0] >= 0) s_axi_awvalid <= 1'b0;
          if (axi_taken_edge[1] >= 0) s_axi_wvalid <= 1'b0;
          if (axi_taken_edge[2] >= 0) s_axi_arvalid <= 1'b0;
        end
        while ((writes_done != writes_issued || reads_done != reads_issued) && cycle < deadline) step_aclk();
        $display("reset_ports: AXI reset at edge %0d, released at %0d; AW, W and AR taken at r + %0d, %0d and %0d aclk edges",
                 axi_reset_edge, axi_rise_edge, (axi_taken_edge[0] - axi_rise_edge) / 2,
                 (axi_taken_edge[1] - axi_rise_edge) / 2, (axi_taken_edge[2] - axi_rise_edge) / 2);
        for (int channel = 0; channel < 3; channel++) begin
          if (axi_taken_edge[channel] != axi_rise_edge + 6) begin
            fail($sformatf("reset_ports: AXI request channel %0d first taken at clk edge %0d, expected %0d (r + 3 on aclk)",
                           channel, axi_taken_edge[channel], axi_rise_edge + 6));
          end
        end
        if (writes_done != writes_issued || reads_done != reads_issued) fail("reset_ports: the held write or read got no response");
        axi_manual = 1'b0;
        require_register(ADDR_CONFIG, 32'h0000_0006, "CONFIG written across the AXI reset");
      end
    join
    drain(6000);
    read_all_registers();

    // Core reset alone while LLR and PCS beats are moving. From the edge that
    // samples the reset, eq offers a beat in every cycle, a one-beat decoded
    // frame waits on dec_bit, both readies are high, and a CONFIG write and
    // a FRAME_COUNT read are posted.
    fork
      send_beats(4 * FRAME_BEATS, CADENCE_WORKLOAD);
      begin
        deadline = cycle + 6 * frame_period;
        while (!(llr_beat >= 2 && llr_beat <= 28 && pcs_mid_frame) && cycle < deadline) step_clk();
        if (cycle >= deadline) fail("reset_ports: LLR and PCS beats never moved together");
        eq_stop = 1'b1;
      end
    join
    eq_stop = 1'b0;
    while (last_beat_edge > cycle - 1) step_clk();
    $display("reset_ports: core reset at LLR beat %0d, PCS beat %0d", llr_beat,
             (label_queue.size() > 0) ? label_queue[0].beat : -1);
    rst_n <= 1'b0;
    eq_valid <= 1'b1;
    eq_sample <= next_beat();
    decoder_manual = 1'b1;
    decoder_queue.delete();
    held_frames.delete();
    decoder_rx_beat = 0;
    decoder_tx_beat = 0;
    decoder_first_valid = -1;
    decoder_paused = 1'b0;
    dec_llr_ready <= 1'b1;
    dec_bit_valid <= 1'b1;
    dec_bit_data <= {rng_test.next(), rng_test.next()};
    dec_bit_last <= 1'b1;
    dec_bit_tag <= 2'd1;
    pcs_force = 1;
    pcs_ready <= 1'b1;
    axi_post_write(ADDR_CONFIG, 32'h0000_0005, 4'hF, id);
    axi_post_read(ADDR_FRAMES, id);
    repeat (8) begin
      step_clk();
      eq_sample <= next_beat();
    end
    rst_n <= 1'b1;

    // the beat at r + 2 starts frame 0, the decoded beat goes at r + 3
    while (core_rise_edge < core_reset_edge || cycle < core_rise_edge + 2) begin
      step_clk();
      eq_sample <= next_beat();
    end
    eq_valid <= 1'b0;
    last_beat_edge = cycle;
    while (first_decoded_edge < 0 && cycle < core_rise_edge + 16) step_clk();
    dec_bit_valid <= 1'b0;
    dec_bit_last <= 1'b0;
    $display("reset_ports: core reset at edge %0d, released at %0d; first decoded beat at r + %0d, CONFIG answered at %0d",
             core_reset_edge, core_rise_edge, first_decoded_edge - core_rise_edge, b_taken_edge);
    if (first_decoded_edge != core_rise_edge + 3) begin
      fail($sformatf("reset_ports: decoded beat taken at edge %0d, expected %0d (dec_bit_ready high from r + 2)",
                     first_decoded_edge, core_rise_edge + 3));
    end
    if (b_taken_edge < core_reset_edge || b_taken_edge >= core_rise_edge) fail("reset_ports: CONFIG write not answered during the core reset");
    decoder_manual = 1'b0;
    pcs_force = -1;
    send_beats(2 * FRAME_BEATS - 1, CADENCE_WORKLOAD);
    drain(6000);
    read_all_registers();
    require_register(ADDR_CONFIG, 32'h0000_0005, "CONFIG written during the core reset");
    require_register(ADDR_FRAMES, 2, "FRAME_COUNT after the core reset");
    require_counts(0, 0, 1, 0, 0, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic end_run();
    if (errors == 0) begin
      $display("%s: %0d frames admitted, %0d dropped, %0d expired, %0d LLR beats and %0d label beats checked in %0d cycles",
               test_name, total_admitted, total_dropped, total_expired, total_llr_beats, total_label_beats, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    beat_cycles = 2.5 / period_ns;
    frame_period = int'(FRAME_BEATS * 2.5 / period_ns);
    rng_eq = new(seed);
    rng_decoder = new(seed + 101);
    rng_pcs = new(seed + 202);
    rng_axi = new(seed + 303);
    rng_test = new(seed + 404);
    for (int pair = 0; pair < 4; pair++) accumulator[pair] = ESTIMATE_RESET;
    for (int variant = 0; variant < FIFO_VARIANTS; variant++) total_erased[variant] = 0;
    $display("run %s, seed %0d, clk period %0.6f ns, T %0d cycles", test_name, seed, period_ns, frame_period);

    check_point_vectors();
    check_estimate_vectors();
    check_frame_vectors();
    check_labeling();

    fork
      run_clocks();
    join_none
    start_up();

    case (test_name)
      "workload":       test_workload();
      "spare":          test_spare();
      "stalls":         test_stalls();
      "allowance":      test_allowance();
      "decoder_errors": test_decoder_errors();
      "core_reset":     test_core_reset();
      "axi_reset":      test_axi_reset();
      "slicer_edges":   test_slicer_edges();
      "overrun":        test_overrun();
      "expiry":         test_expiry();
      "reset_ports":    test_reset_ports();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    if (variants_alive == '0) fail("no point FIFO timing explains the erasures seen");
    if (total_erased[FIFO_VARIANTS - 1] > 0) $display("%s: point FIFO offsets that explain the run: %b", test_name, variants_alive);
    end_run();
  end

endmodule
