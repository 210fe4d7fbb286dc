module salmon_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import salmon_pkg::*;
  import salmon_model_pkg::*;

  localparam int PAIRS = WINDOW_CYCLES;
  localparam int SCENE_PAIRS = 1024;
  localparam int LATENCY_LIMIT = 11;
  localparam int READ_TIMEOUT = 8;
  localparam int CLEAR_SLACK = 10;
  localparam int REPORT_LIMIT = 30;

  typedef struct {
    logic [1:0] enable;
    int k;
    int threshold;
    int ratio;
    bit wf_hold;
  } settings_t;

  typedef struct {
    settings_t settings;
    logic [31:0] offsets;
    bit code_ok;
    int swap_delay;
    int change_pair;
    settings_t later;
    int reset_pair;
    int reset_cycles;
    int ready_pair;
    int ready_later;
  } window_t;

  logic        core_clk;
  logic        core_rst_n = 1'b0;
  logic [31:0] adc_data;
  logic        adc_valid;
  logic        shot_open;
  logic        shot_code_ok;
  logic [31:0] shot_offsets;
  logic        shot_swap;
  logic [1:0]  cfg_enable;
  logic [2:0]  cfg_k;
  logic [9:0]  cfg_threshold;
  logic [7:0]  cfg_ratio;
  logic        cfg_wf_hold;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready;
  logic        cand_busy;
  logic [13:0] cand_count;
  logic        wf_rd_req;
  logic        wf_rd_channel;
  logic [6:0]  wf_rd_addr;
  logic        wf_rd_valid;
  logic [63:0] wf_rd_data;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  salmon_part dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .shot_open     (shot_open),
    .shot_code_ok  (shot_code_ok),
    .shot_offsets  (shot_offsets),
    .shot_swap     (shot_swap),
    .cfg_enable    (cfg_enable),
    .cfg_k         (cfg_k),
    .cfg_threshold (cfg_threshold),
    .cfg_ratio     (cfg_ratio),
    .cfg_wf_hold   (cfg_wf_hold),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .cand_busy     (cand_busy),
    .cand_count    (cand_count),
    .wf_rd_req     (wf_rd_req),
    .wf_rd_channel (wf_rd_channel),
    .wf_rd_addr    (wf_rd_addr),
    .wf_rd_valid   (wf_rd_valid),
    .wf_rd_data    (wf_rd_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns;
  string test_name;
  salmon_part_model model;
  longint edge_number;
  int errors;
  string first_error;
  int unsigned random_state;

  // drain and read tracking
  bit offer_seen;
  logic [63:0] offer_data;
  int words_checked;
  int ready_mode;
  bit read_pending;
  int read_wait;
  bit read_known;
  logic [63:0] read_expected;
  int reads_checked;
  int reads_compared;
  int read_queue_channel[$];
  int read_queue_word[$];
  bit wave_allowed;

  // figures
  int last_count[2];
  int latency_max;
  int latency_samples;
  longint window_cycles;
  longint window_samples;

  // stimulus
  int scene[2][2 * SCENE_PAIRS];
  bit scene_valid[SCENE_PAIRS];
  int scene_pair;
  int noise_level;
  int noise_spread;
  bit scramble_shot_inputs;

  function automatic void fail(string reason);
    if (errors == 0) first_error = $sformatf("edge %0d: %s", edge_number, reason);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR edge %0d: %s", edge_number, reason);
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) fail({"scenario not reached: ", what});
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic run_clock();
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  endtask

  task automatic run_watchdog();
    #(period_ns * 60000.0);
    $display("ERROR watchdog expired at edge %0d", edge_number);
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // stimulus functions
  function automatic settings_t default_settings();
    settings_t s;
    s.enable = 2'b11;
    s.k = 4;
    s.threshold = 64;
    s.ratio = 64;
    s.wf_hold = 0;
    return s;
  endfunction

  function automatic window_t default_window(logic [31:0] offsets);
    window_t w;
    w.settings = default_settings();
    w.offsets = offsets;
    w.code_ok = code_legal(offsets);
    w.swap_delay = SWAP_DELAY;
    w.change_pair = -1;
    w.later = w.settings;
    w.reset_pair = -1;
    w.reset_cycles = 0;
    w.ready_pair = -1;
    w.ready_later = 0;
    return w;
  endfunction

  function automatic logic [31:0] make_code(int f0, int f1, int f2, int f3);
    return {8'(f3), 8'(f2), 8'(f1), 8'(f0)};
  endfunction

  function automatic logic [31:0] random_code(int last);
    int f[4];
    f[3] = last;
    f[2] = 2 + random_below(last - 2);
    f[1] = 1 + random_below(f[2] - 1);
    f[0] = random_below(f[1]);
    return make_code(f[0], f[1], f[2], f[3]);
  endfunction

  function automatic void apply_settings(settings_t s);
    cfg_enable = s.enable;
    cfg_k = 3'(s.k - 1);
    cfg_threshold = 10'(s.threshold);
    cfg_ratio = 8'(s.ratio);
    cfg_wf_hold = s.wf_hold;
  endfunction

  function automatic void scene_start(int level, int spread);
    noise_level = level;
    noise_spread = spread;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 2 * SCENE_PAIRS; s++) begin
        scene[c][s] = level + random_below(spread + 1);
      end
    end
    for (int p = 0; p < SCENE_PAIRS; p++) scene_valid[p] = 1;
  endfunction

  function automatic void add_echo(int c, int lag, int amplitude, logic [31:0] offsets, int tail_percent);
    for (int f = 0; f < 4; f++) begin
      int s;
      s = lag + int'(offsets[8 * f +: 8]);
      if (s < 2 * SCENE_PAIRS) scene[c][s] += amplitude;
      if (s + 1 < 2 * SCENE_PAIRS) scene[c][s + 1] += amplitude * tail_percent / 100;
    end
  endfunction

  function automatic void add_random_echoes(int c, int count, logic [31:0] offsets);
    for (int n = 0; n < count; n++) begin
      add_echo(c, random_below(LAST_LAG + 1), 40 + random_below(120), offsets, random_below(50));
    end
  endfunction

  // echoes close together on both channels, so that writes wait for their turn
  function automatic void add_clustered_echoes(logic [31:0] offsets);
    for (int e = 0; e < 30; e++) begin
      int lag;
      lag = 5 + 33 * e;
      add_echo(0, lag, 80, offsets, 0);
      add_echo(1, lag + (e % 3), 90, offsets, 0);
      if (e % 4 == 0) add_echo(0, lag + 2, 100, offsets, 0);
      if (e % 5 == 0) add_echo(1, lag + 4, 70, offsets, 0);
    end
    add_echo(0, LAST_LAG, 90, offsets, 0);
    add_echo(1, LAST_LAG, 90, offsets, 0);
    add_echo(0, LAST_LAG - 2, 90, offsets, 0);
    add_echo(1, LAST_LAG - 2, 90, offsets, 0);
  endfunction

  // each pulse followed by a slightly higher sample
  function automatic void add_wide_echo(int c, int lag, int first, int second, logic [31:0] offsets);
    for (int f = 0; f < 4; f++) begin
      int s;
      s = lag + int'(offsets[8 * f +: 8]);
      scene[c][s] += first;
      scene[c][s + 1] += second;
    end
  endfunction

  // peaks on every other lag
  function automatic void add_burst(int c, int lag, int length, logic [31:0] offsets);
    for (int n = 0; n < length; n++) add_echo(c, lag + 2 * n, 70 + 13 * n + random_below(10), offsets, 0);
  endfunction

  function automatic void add_level(int c, int first, int last, int delta);
    for (int s = first; s <= last && s < 2 * SCENE_PAIRS; s++) scene[c][s] += delta;
  endfunction

  function automatic int clip(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic void drive_adc();
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 2; s++) begin
        int value;
        if (scene_pair < SCENE_PAIRS) value = scene[c][2 * scene_pair + s];
        else value = noise_level + random_below(noise_spread + 1);
        adc_data[16 * c + 8 * s +: 8] = 8'(clip(value));
      end
    end
    adc_valid = (scene_pair < SCENE_PAIRS) ? scene_valid[scene_pair] : 1'b1;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1;
      1: return random_below(2) == 1;
      2: return 0;
      3: return random_below(4) == 0;
      default: return 1;
    endcase
  endfunction

  // one clock cycle: drive, sample at the edge, check after the edge
  task automatic cycle();
    drive_adc();
    cand_ready = choose_ready();
    @(posedge core_clk);
    edge_number++;
    sample_edge();
    #(period_ns / 4.0);
    check_outputs();
    shot_open = 0;
    shot_swap = 0;
    wf_rd_req = 0;
    if (scramble_shot_inputs) begin
      shot_code_ok = random_word() % 2 == 1;
      shot_offsets = random_word();
    end
    scene_pair++;
  endtask

  function automatic void sample_edge();
    if (offer_seen && cand_ready && core_rst_n) begin
      logic [63:0] expected;
      if (!model.drain_busy()) begin
        fail($sformatf("drain word %h accepted with no word expected", offer_data));
      end else begin
        expected = model.take_drain_word();
        words_checked++;
        if (offer_data !== expected) begin
          fail($sformatf("drain word %h, expected %h (last swap at edge %0d)", offer_data, expected, model.swap_edge));
        end
      end
    end

    if (core_rst_n) begin
      model.step(adc_data, adc_valid, shot_open, shot_code_ok, shot_offsets, shot_swap, cfg_enable, cfg_k,
                 cfg_threshold, cfg_ratio, cfg_wf_hold);
    end else begin
      model.step_reset();
    end

    if (model.window_active && model.pair_index >= 1 && model.pair_index <= PAIRS) begin
      window_cycles++;
      if (adc_valid) window_samples += 2 * (int'(model.enable[0]) + int'(model.enable[1]));
    end

    if (!core_rst_n) begin
      read_pending = 0;
    end else if (wf_rd_req) begin
      if (read_pending) fail("read request raised before the previous wf_rd_valid");
      read_pending = 1;
      read_wait = 0;
      read_known = model.wave_known();
      read_expected = model.wave_word(int'(wf_rd_channel), int'(wf_rd_addr));
    end
  endfunction

  function automatic void check_outputs();
    logic [13:0] expected_count;

    if (!core_rst_n) begin
      if (cand_valid !== 1'b0) fail("cand_valid not 0 in reset");
      if (wf_rd_valid !== 1'b0) fail("wf_rd_valid not 0 in reset");
      if (cand_busy !== 1'b0) fail("cand_busy not 0 in reset");
      if (cand_count !== 14'd0) fail($sformatf("cand_count %h in reset", cand_count));
      offer_seen = 0;
      last_count[0] = 0;
      last_count[1] = 0;
      return;
    end

    if ($isunknown({cand_valid, wf_rd_valid, cand_busy})) begin
      fail($sformatf("control output unknown: cand_valid %b wf_rd_valid %b cand_busy %b", cand_valid, wf_rd_valid,
                     cand_busy));
    end

    // counts, exact except while the opening clears them
    expected_count = model.cand_count();
    if (cand_count !== expected_count) begin
      if (!(edge_number - model.open_edge <= CLEAR_SLACK && cand_count === model.cand_count_before_open())) begin
        fail($sformatf("cand_count %h, expected %h", cand_count, expected_count));
      end
    end

    // latency at the ports
    for (int c = 0; c < 2; c++) begin
      int now;
      now = int'(cand_count[7 * c +: 7]);
      if (now == last_count[c] + 1 && now <= model.list[c].size()) begin
        int latency;
        latency = int'(edge_number - model.list[c][now - 1].complete_edge);
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT) fail($sformatf("channel %0d lag %0d latency %0d", c, model.list[c][now - 1].lag,
                                                      latency));
      end
      last_count[c] = now;
    end

    // drain stream
    offer_seen = cand_valid === 1'b1;
    offer_data = cand_data;
    if (offer_seen && !model.drain_busy()) fail($sformatf("cand_valid with nothing to send, data %h", cand_data));
    if (cand_busy !== model.drain_busy() && edge_number - model.swap_edge > 1) begin
      fail($sformatf("cand_busy %b, expected %b", cand_busy, model.drain_busy()));
    end

    // waveform reads
    if (read_pending) begin
      read_wait++;
      if (wf_rd_valid === 1'b1) begin
        read_pending = 0;
        reads_checked++;
        if (read_known) reads_compared++;
        if (read_known && wf_rd_data !== read_expected) begin
          fail($sformatf("wf_rd_data %h, expected %h", wf_rd_data, read_expected));
        end
      end else if (read_wait > READ_TIMEOUT) begin
        read_pending = 0;
        fail("no wf_rd_valid for a read request");
      end
    end else if (wf_rd_valid === 1'b1) begin
      fail("wf_rd_valid without a request");
    end
  endfunction

  // waveform requests, kept away from window openings
  function automatic void queue_reads(int count);
    for (int n = 0; n < count; n++) begin
      read_queue_channel.push_back(random_below(2));
      read_queue_word.push_back(random_below(128));
    end
  endfunction

  function automatic void request_read(int channel, int word_index);
    wf_rd_req = 1;
    wf_rd_channel = channel[0];
    wf_rd_addr = 7'(word_index);
  endfunction

  function automatic void service_reads();
    if (wave_allowed && !read_pending && read_queue_channel.size() > 0 && random_below(4) == 0) begin
      request_read(read_queue_channel.pop_front(), read_queue_word.pop_front());
    end
  endfunction

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      wave_allowed = n < cycles - 6;
      service_reads();
      cycle();
    end
    wave_allowed = 0;
  endtask

  // requests during reset are ignored
  task automatic core_reset(int cycles);
    core_rst_n = 0;
    for (int n = 0; n < cycles; n++) begin
      shot_open = 1;
      shot_swap = 1;
      shot_code_ok = 1;
      shot_offsets = make_code(0, 1, 2, 3);
      request_read(random_below(2), random_below(128));
      cycle();
    end
    core_rst_n = 1;
  endtask

  task automatic shot(window_t w);
    int last;
    last = PAIRS - 1 + w.swap_delay;
    apply_settings(w.settings);
    shot_open = 1;
    shot_code_ok = w.code_ok;
    shot_offsets = w.offsets;
    scene_pair = 0;
    for (int t = 0; t <= last; t++) begin
      if (t == w.reset_pair) begin
        wave_allowed = 0;
        core_reset(w.reset_cycles);
        return;
      end
      if (t == w.change_pair) apply_settings(w.later);
      if (t == w.ready_pair) ready_mode = w.ready_later;
      if (t == last) shot_swap = 1;
      wave_allowed = t >= 8 && t <= last - 6;
      service_reads();
      cycle();
    end
    wave_allowed = 0;
  endtask

  task automatic finish_drain();
    int waited;
    waited = 0;
    wave_allowed = 1;
    while ((model.drain_busy() || read_pending || read_queue_channel.size() > 0) && waited < 4000) begin
      service_reads();
      cycle();
      waited++;
    end
    wave_allowed = 0;
    if (model.drain_busy()) fail($sformatf("drain incomplete, %0d words missing", model.drain_words.size()));
    if (read_queue_channel.size() > 0 || read_pending) fail("waveform reads incomplete");
    idle(20);
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] codes[6];
    codes[0] = make_code(0, 11, 19, DL_DEPTH - 2);
    codes[1] = make_code(0, 1, 2, 3);
    for (int n = 2; n < 6; n++) codes[n] = random_code(3 + random_below(DL_DEPTH - 4));
    codes[3] = make_code(0, 2, 3, 5);
    ready_mode = 0;
    for (int n = 0; n < 6; n++) begin
      window_t w;
      w = default_window(codes[n]);
      scene_start(20, 8);
      if (n == 3) begin
        for (int c = 0; c < 2; c++) begin
          for (int e = 0; e < 72; e++) add_echo(c, 3 + 14 * e + c, 60 + random_below(90), codes[n], 30);
        end
      end else if (n < 2) begin
        add_clustered_echoes(codes[n]);
      end else begin
        for (int c = 0; c < 2; c++) add_random_echoes(c, 4 + random_below(12), codes[n]);
      end
      queue_reads(10);
      shot(w);
      if (n == 3) require(model.count[0] == LIST_ENTRIES && model.count[1] == LIST_ENTRIES, "full lists");
    end
    finish_drain();
    $display("FIGURE samples_per_cycle %0.2f", real'(window_samples) / real'(window_cycles));
    $display("FIGURE detect_latency_cycles %0d", latency_max);
  endtask

  task automatic run_latency();
    logic [31:0] codes[4];
    codes[0] = make_code(0, 1, 2, 3);
    codes[1] = make_code(0, 7, 16, DL_DEPTH - 2);
    codes[2] = make_code(0, 2, 5, DL_DEPTH - 2);
    codes[3] = make_code(0, 1, 2, 3);
    ready_mode = 0;
    for (int n = 0; n < 4; n++) begin
      window_t w;
      w = default_window(codes[n]);
      scene_start(20, 6);
      add_clustered_echoes(codes[n]);
      shot(w);
    end
    finish_drain();
    require(latency_samples > 100, "latency samples");
    require(latency_max >= 10, "delayed writes");
    $display("FIGURE detect_latency_cycles %0d", latency_max);
  endtask

  task automatic run_echoes();
    logic [31:0] code;
    window_t w;
    int written_before;
    ready_mode = 0;
    scramble_shot_inputs = 1;

    // another vehicle's pulse in one offset only
    code = make_code(0, 6, 13, 21);
    w = default_window(code);
    scene_start(20, 6);
    for (int n = 0; n < 6; n++) begin
      scene[0][100 + 150 * n] += 200;
      scene[1][130 + 150 * n] += 150 + 20 * n;
    end
    add_echo(0, 950, 90, code, 20);
    written_before = model.written.size();
    shot(w);
    require(model.written.size() > written_before, "echo found beside single pulses");
    for (int n = written_before; n < model.written.size(); n++) begin
      require(model.written[n].lag >= 940, "single pulses rejected");
    end

    // echoes one lag apart, and two lags apart
    code = make_code(0, 3, 9, 17);
    w = default_window(code);
    scene_start(20, 6);
    for (int n = 0; n < 8; n++) begin
      add_echo(0, 40 + 120 * n, 70 + 5 * n, code, 0);
      add_echo(0, 41 + 120 * n, 100 - 5 * n, code, 0);
      add_echo(1, 40 + 120 * n, 80, code, 0);
      add_echo(1, 42 + 120 * n, 80 + 3 * n, code, 0);
    end
    shot(w);

    // the last lags, two windows back to back, ending on the swap edge
    code = make_code(0, 8, 19, DL_DEPTH - 2);
    w = default_window(code);
    scene_start(20, 4);
    add_echo(0, LAST_LAG - 2, 90, code, 0);
    add_echo(0, LAST_LAG, 90, code, 0);
    add_echo(1, LAST_LAG - 2, 90, code, 0);
    add_echo(1, LAST_LAG, 90, code, 0);
    shot(w);
    require(model.list[1].size() == 2 && model.list[1][1].write_edge == model.swap_edge, "write at the swap edge");
    code = make_code(1, 5, 12, DL_DEPTH - 2);
    w = default_window(code);
    scene_start(20, 4);
    add_echo(0, LAST_LAG - 3, 90, code, 0);
    add_echo(0, LAST_LAG - 1, 80, code, 30);
    add_echo(1, LAST_LAG - 1, 90, code, 0);
    add_echo(1, LAST_LAG, 110, code, 0);
    shot(w);
    code = make_code(2, 3, 5, 7);
    w = default_window(code);
    scene_start(20, 4);
    add_echo(0, LAST_LAG - 3, 90, code, 0);
    add_echo(0, LAST_LAG, 90, code, 0);
    add_echo(1, LAST_LAG - 2, 90, code, 20);
    add_echo(1, LAST_LAG - 1, 100, code, 0);
    shot(w);

    // slot 1 ahead by a few counts
    code = make_code(0, 6, 13, 21);
    w = default_window(code);
    scene_start(20, 0);
    for (int e = 0; e < 30; e++) begin
      add_wide_echo(0, 11 + 34 * e, 50 + e, 51 + e + e % 2, code);
      add_wide_echo(1, 27 + 34 * e, 45 + e, 46 + e + e % 3, code);
    end
    shot(w);
    for (int c = 0; c < 2; c++) begin
      int second_slot;
      second_slot = 0;
      foreach (model.list[c][n]) second_slot += int'(model.list[c][n].lag % 2 == 0);
      require(second_slot >= 25, "peaks in slot 1");
    end

    // illegal code
    code = make_code(4, 4, 10, 20);
    w = default_window(code);
    require(!w.code_ok, "illegal code");
    scene_start(20, 6);
    for (int n = 0; n < 10; n++) begin
      add_echo(0, 30 + 90 * n, 100, code, 0);
      add_echo(1, 60 + 90 * n, 100, make_code(4, 10, 20, 30), 0);
    end
    written_before = model.written.size();
    shot(w);
    require(model.written.size() == written_before, "no candidates under an illegal code");

    // offsets out of order
    code = make_code(0, 9, 5, 16);
    w = default_window(code);
    require(!w.code_ok, "offsets out of order");
    scene_start(20, 6);
    for (int n = 0; n < 12; n++) begin
      add_echo(0, 40 + 80 * n, 100, code, 0);
      add_echo(1, 40 + 80 * n, 100, code, 0);
      add_echo(1, 81 + 80 * n, 100, code, 0);
    end
    written_before = model.written.size();
    shot(w);
    require(model.written.size() == written_before, "no candidates with offsets out of order");
    code = make_code(0, 4, 10, 20);
    w = default_window(code);
    scene_start(20, 6);
    add_random_echoes(0, 6, code);
    add_random_echoes(1, 6, code);
    shot(w);
    finish_drain();
  endtask

  task automatic run_drops();
    logic [31:0] code;
    window_t w;
    ready_mode = 0;

    // both channels emit nearly every cycle
    code = make_code(0, 2, 4, 6);
    w = default_window(code);
    scene_start(0, 0);
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < SCENE_PAIRS; p++) begin
        scene[c][2 * p] = (random_below(16) == 0) ? 40 : 200 + random_below(8);
        scene[c][2 * p + 1] = random_below(4);
      end
    end
    shot(w);
    require(model.drops[0] > 255 && model.drops[1] > 255, "saturating drop counts");
    require(model.count[0] == LIST_ENTRIES && model.count[1] == LIST_ENTRIES, "full lists under drops");

    // one channel steady, the other changing phase every third pair
    w = default_window(code);
    scene_start(0, 0);
    for (int p = 0; p < SCENE_PAIRS; p++) begin
      scene[0][2 * p] = 200;
      scene[0][2 * p + 1] = 0;
      scene[1][2 * p] = (p % 3 == 0) ? 0 : 200;
      scene[1][2 * p + 1] = (p % 3 == 0) ? 200 : 0;
    end
    shot(w);

    // 66 peaks on one channel
    code = make_code(0, 5, 11, 18);
    w = default_window(code);
    scene_start(0, 0);
    for (int e = 0; e < 66; e++) add_echo(0, 10 + 15 * e, 100, code, 0);
    for (int e = 0; e < 3; e++) add_echo(1, 200 + 300 * e, 100, code, 0);
    shot(w);
    require(model.count[0] == LIST_ENTRIES && model.drops[0] == 2, "65th peak dropped");
    require(model.count[1] == 3 && model.drops[1] == 0, "other channel unaffected");

    // bursts on both channels
    code = make_code(0, 3, 13, 22);
    for (int n = 0; n < 2; n++) begin
      w = default_window(code);
      w.settings.threshold = 150;
      w.settings.ratio = 128;
      scene_start(20, 6);
      for (int b = 0; b < 20; b++) begin
        int lag;
        lag = 20 + 48 * b;
        add_burst(0, lag, 1 + b % 5, code);
        add_burst(1, lag + b % 7 - 3, 1 + (b / 5 + b + n) % 5, code);
      end
      shot(w);
      require(model.drops[0] > 0 && model.drops[1] > 0, "drops in bursts");
      require(model.count[0] > 40 && model.count[1] > 40, "entries in bursts");
    end
    finish_drain();
  endtask

  task automatic run_drain();
    logic [31:0] code;
    window_t w;
    int swaps_before;
    for (int n = 0; n < 6; n++) begin
      code = random_code(6 + random_below(DL_DEPTH - 7));
      w = default_window(code);
      scene_start(20, 6);
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 20 + 20 * (n % 3); e++) add_echo(c, 2 + 17 * e + 5 * c, 70 + random_below(60), code, 20);
      end
      ready_mode = (n == 2 || n == 3) ? 2 : ((n % 2 == 0) ? 1 : 3);
      swaps_before = model.overrun_swaps;
      shot(w);
      idle(1);
      if (n == 3) require(model.overrun_swaps > swaps_before, "drain cut short");
      if (n == 4) require(model.overrun_swaps == swaps_before, "drain completes after overrun");
      if (n == 1) begin
        ready_mode = 1;
        idle(5);
      end
    end
    ready_mode = 1;
    finish_drain();

    // overrun with every word issued
    code = make_code(0, 3, 7, 12);
    w = default_window(code);
    w.settings.threshold = 1023;
    scene_start(20, 6);
    shot(w);
    swaps_before = model.overrun_swaps;
    ready_mode = 2;
    shot(w);
    ready_mode = 0;
    idle(1);
    require(model.overrun_swaps == swaps_before + 1, "overrun with the words queued");

    // overrun while the drain reads
    for (int n = 0; n < 2; n++) begin
      w = default_window(code);
      scene_start(20, 6);
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 60; e++) add_echo(c, 2 + 17 * e + 3 * c, 80 + random_below(40), code, 0);
      end
      if (n == 1) begin
        ready_mode = 2;
        w.ready_pair = PAIRS - 20;
        w.ready_later = 0;
      end
      swaps_before = model.overrun_swaps;
      shot(w);
    end
    idle(1);
    require(model.overrun_swaps == swaps_before + 1, "overrun while reading");
    ready_mode = 1;
    finish_drain();
  endtask

  task automatic run_wave();
    settings_t hold;
    ready_mode = 1;
    hold = default_settings();
    hold.wf_hold = 1;
    for (int n = 0; n < 7; n++) begin
      window_t w;
      logic [31:0] code;
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      if (n == 2 || n == 3 || n == 5) w.settings = hold;
      scene_start(10 + 10 * n, 30);
      for (int p = 0; p < SCENE_PAIRS; p += 37 + n) scene_valid[p] = 0;
      add_random_echoes(0, 5, code);
      add_random_echoes(1, 5, code);
      queue_reads(n == 0 ? 4 : 40);
      shot(w);
      if (n == 4) begin
        queue_reads(20);
        idle(200);
      end
    end
    finish_drain();
    require(reads_compared >= 200, "waveform reads compared");
  endtask

  task automatic run_reset();
    logic [31:0] code;
    window_t w;
    ready_mode = 1;

    for (int n = 0; n < 2; n++) begin
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      scene_start(25, 8);
      add_random_echoes(0, 10, code);
      add_random_echoes(1, 10, code);
      queue_reads(10);
      shot(w);
    end

    // mid-window, then a swap and a read in the first cycle
    code = random_code(3 + random_below(DL_DEPTH - 4));
    w = default_window(code);
    scene_start(25, 8);
    add_random_echoes(0, 10, code);
    add_random_echoes(1, 10, code);
    w.reset_pair = 300;
    w.reset_cycles = 5;
    shot(w);
    shot_swap = 1;
    request_read(1, 17);
    cycle();
    idle(3);

    for (int n = 0; n < 3; n++) begin
      code = (n == 2) ? make_code(0, 3, 4, 6) : random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      scene_start(25, 8);
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 40; e++) add_echo(c, 5 + 25 * e + c, 80, code, 10);
      end
      queue_reads(10);
      ready_mode = 1;
      shot(w);
    end

    // mid-drain, then an opening in the first cycle
    ready_mode = 3;
    idle(40);
    require(model.drain_busy(), "reset during a drain");
    core_reset(3);
    ready_mode = 1;
    for (int n = 0; n < 3; n++) begin
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      scene_start(25, 8);
      add_random_echoes(0, 10, code);
      add_random_echoes(1, 10, code);
      if (n == 0) request_read(0, 3);
      queue_reads(10);
      shot(w);
    end
    finish_drain();
  endtask

  // low k on a noisy floor
  task automatic run_baseline();
    int k_values[5];
    k_values = '{2, 1, 2, 3, 2};
    ready_mode = 1;
    for (int n = 0; n < 5; n++) begin
      logic [31:0] code;
      window_t w;
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      w.settings.k = k_values[n];
      w.settings.threshold = 250;
      scene_start(30, 60);
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 60; e++) add_echo(c, 3 + 17 * e + 5 * c, 90 + random_below(60), code, 0);
      end
      shot(w);
      require(model.count[0] >= 20 && model.count[1] >= 20, $sformatf("candidates with k = %0d", k_values[n]));
    end
    finish_drain();
  endtask

  // adc_valid low with zero data, straight after the swap
  task automatic invalid_gap(int cycles);
    for (int p = scene_pair; p < scene_pair + cycles; p++) begin
      scene_valid[p] = 0;
      for (int c = 0; c < 2; c++) begin
        scene[c][2 * p] = 0;
        scene[c][2 * p + 1] = 0;
      end
    end
    idle(cycles);
  endtask

  // long invalid gaps between windows on a floor of 40
  task automatic run_baseline_hold();
    int k_values[3];
    logic [31:0] code;
    window_t w;
    int written_before;
    longint state_before[2];
    k_values = '{4, 1, 8};
    ready_mode = 1;
    code = make_code(0, 5, 11, 18);
    w = default_window(code);
    scene_start(40, 2);
    shot(w);
    foreach (k_values[n]) begin
      w = default_window(code);
      w.settings.k = k_values[n];
      scene_start(40, 2);
      shot(w);
      for (int c = 0; c < 2; c++) state_before[c] = model.state[c];
      invalid_gap(100);
      require(model.state[0] == state_before[0] && model.state[1] == state_before[1], "baseline held over the gap");
      require(state_before[0] >> 16 >= 39 && state_before[1] >> 16 >= 39, "baseline settled at the floor");

      // flat floor, so that any entry is false
      w = default_window(code);
      w.settings.k = k_values[n];
      scene_start(40, 2);
      written_before = model.written.size();
      shot(w);
      if (model.written.size() != written_before) begin
        fail($sformatf("%0d candidates on a flat floor after a gap with k = %0d", model.written.size() - written_before,
                       k_values[n]));
      end
      require(!model.gap, "no gap flag for a gap between windows");
      invalid_gap(100);

      // echoes after the gap are found at their own lags only
      w = default_window(code);
      w.settings.k = k_values[n];
      scene_start(40, 2);
      for (int e = 0; e < 8; e++) begin
        add_echo(0, 60 + 120 * e, 90, code, 0);
        add_echo(1, 100 + 110 * e, 90, code, 0);
      end
      written_before = model.written.size();
      shot(w);
      for (int index = written_before; index < model.written.size(); index++) begin
        int channel;
        int lag;
        channel = model.written[index].channel;
        lag = model.written[index].lag;
        if (channel == 0 ? (lag - 60) % 120 != 0 : (lag - 100) % 110 != 0) begin
          fail($sformatf("false candidate at channel %0d lag %0d after a gap with k = %0d", channel, lag, k_values[n]));
        end
      end
      require(model.written.size() - written_before == 16, "every echo found after a gap");
    end
    finish_drain();
  endtask

  task automatic run_config();
    logic [31:0] code;
    window_t w;
    settings_t s;
    ready_mode = 0;
    scramble_shot_inputs = 1;

    // baseline for every k, flat levels and steps
    for (int k = 1; k <= 8; k++) begin
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      w.settings.k = k;
      w.settings.threshold = 40;
      scene_start(30 + 3 * k, 0);
      add_level(0, 300, 700, 60);
      add_level(1, 500, 2047, -20);
      add_level(1, 900, 1000, 90);
      for (int e = 0; e < 16; e++) begin
        add_echo(0, 20 + 60 * e, 50 + 4 * e, code, 0);
        add_echo(1, 40 + 60 * e, 45 + 5 * e, code, 25);
      end
      shot(w);
      require(model.count[0] >= 4 && model.count[1] >= 4, $sformatf("candidates with k = %0d", k));
    end

    // settings changed mid-window take effect at the next opening
    code = make_code(0, 4, 9, 15);
    w = default_window(code);
    w.change_pair = 200;
    w.later.k = 1;
    w.later.threshold = 900;
    w.later.ratio = 0;
    w.later.enable = 2'b01;
    w.later.wf_hold = 1;
    scene_start(20, 6);
    for (int e = 0; e < 20; e++) begin
      add_echo(0, 10 + 50 * e, 90, code, 10);
      add_echo(1, 30 + 50 * e, 90, code, 10);
    end
    shot(w);
    require(model.count[1] > 10, "late settings ignored");
    s = w.later;
    s.threshold = 100;
    s.ratio = 40;
    w = default_window(code);
    w.settings = s;
    scene_start(20, 6);
    for (int e = 0; e < 20; e++) begin
      add_echo(0, 10 + 50 * e, 90, code, 10);
      add_echo(1, 30 + 50 * e, 90, code, 10);
    end
    shot(w);
    require(model.count[1] == 0 && model.count[0] > 0, "one channel disabled");

    // the other channel alone, with gaps in adc_valid
    w = default_window(code);
    w.settings.enable = 2'b10;
    w.settings.ratio = 255;
    scene_start(20, 6);
    for (int e = 0; e < 20; e++) begin
      add_echo(0, 10 + 50 * e, 90, code, 10);
      add_echo(1, 30 + 50 * e, 90, code, 10);
    end
    for (int n = 0; n < 12; n++) scene_valid[40 * n + random_below(30)] = 0;
    shot(w);
    require(model.gap && model.count[0] == 0, "gap with one channel");

    // gaps only between windows
    w = default_window(code);
    scene_start(20, 6);
    for (int p = PAIRS; p < SCENE_PAIRS; p += 3) scene_valid[p] = 0;
    for (int e = 0; e < 20; e++) add_echo(1, 30 + 50 * e, 90, code, 10);
    shot(w);
    idle(40);
    w = default_window(code);
    w.settings.ratio = 20;
    w.settings.threshold = 900;
    scene_start(20, 6);
    for (int e = 0; e < 20; e++) add_echo(1, 30 + 50 * e, 255, code, 0);
    shot(w);
    require(!model.gap, "no gap outside the window");
    finish_drain();
  endtask

  // test_mode high from time zero, through a reset in mid-window and its release
  task automatic run_test_mode();
    ready_mode = 1;
    for (int n = 0; n < 5; n++) begin
      logic [31:0] code;
      window_t w;
      code = random_code(3 + random_below(DL_DEPTH - 4));
      w = default_window(code);
      scene_start(25, 8);
      add_random_echoes(0, 12, code);
      add_random_echoes(1, 12, code);
      queue_reads(10);
      if (n == 2) begin
        w.reset_pair = 250;
        w.reset_cycles = 4;
      end
      shot(w);
      if (n == 2) begin
        idle(3);
      end else begin
        require(model.count[0] > 0 && model.count[1] > 0, "candidates in test_mode");
      end
    end
    finish_drain();
  endtask

  initial begin
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    adc_data = '0;
    adc_valid = 0;
    shot_open = 0;
    shot_code_ok = 0;
    shot_offsets = '0;
    shot_swap = 0;
    apply_settings(default_settings());
    cand_ready = 0;
    wf_rd_req = 0;
    wf_rd_channel = 0;
    wf_rd_addr = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    edge_number = -1;
    errors = 0;
    offer_seen = 0;
    offer_data = '0;
    words_checked = 0;
    ready_mode = 0;
    read_pending = 0;
    read_wait = 0;
    read_known = 0;
    read_expected = '0;
    reads_checked = 0;
    reads_compared = 0;
    wave_allowed = 0;
    last_count[0] = 0;
    last_count[1] = 0;
    latency_max = 0;
    latency_samples = 0;
    window_cycles = 0;
    window_samples = 0;
    scene_pair = 0;
    scramble_shot_inputs = 0;
    model = new();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = 32'h5A1E_0001;
    for (int n = 0; n < test_name.len(); n++) random_state = random_state * 33 + int'(test_name.getc(n));
    if (random_state == 0) random_state = 1;
    scene_start(20, 8);

    // a falling edge asserts the reset, as a power-on reset does. the reset and test_mode runs hold it low from
    // time zero instead, because only then must the datapath clock gate clear the registers behind it
    if (test_name != "reset" && test_name != "test_mode") core_rst_n = 1;
    test_mode = test_name == "test_mode";
    #(period_ns / 8.0);
    core_rst_n = 0;
    fork
      run_clock();
      run_watchdog();
    join_none
    #(period_ns / 8.0);
    repeat (6) cycle();
    core_rst_n = 1;
    idle(10);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "echoes": run_echoes();
      "drops": run_drops();
      "drain": run_drain();
      "wave": run_wave();
      "reset": run_reset();
      "config": run_config();
      "baseline": run_baseline();
      "baseline_hold": run_baseline_hold();
      "test_mode": run_test_mode();
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d edges, %0d windows, %0d entries, %0d drain words, %0d waveform reads (%0d compared)",
             test_name, edge_number + 1, model.window_number, model.written.size(), words_checked, reads_checked,
             reads_compared);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s, first at %s", errors, test_name, first_error);
    end
    $finish;
  end

endmodule
