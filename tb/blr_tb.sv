`timescale 1ns/1ps

module blr_tb;

  // DUT PORTS
  logic        tcon_clk = 1'b0;
  logic        tcon_line_start = 1'b0;
  logic        tcon_frame_start = 1'b0;
  wire         lum_clk;
  wire         lum_valid;
  wire  [19:0] lum_data;
  logic        zone_clk = 1'b0;
  logic        zone_valid = 1'b0;
  logic  [7:0] zone_data = 8'h00;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

`ifdef BLR_TB_CHIP
  blr_chip dut (
`else
  blr_core dut (
`endif
    .tcon_clk(tcon_clk),
    .tcon_line_start(tcon_line_start),
    .tcon_frame_start(tcon_frame_start),
    .lum_clk(lum_clk),
    .lum_valid(lum_valid),
    .lum_data(lum_data),
    .zone_clk(zone_clk),
    .zone_valid(zone_valid),
    .zone_data(zone_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // SPECIFICATION FIGURES
  localparam int LINE_WORDS = 960;
  localparam int LATENCY = 7;
  localparam int EXACT_GAP = 1100;          // shortest predecessor of a line with exact words
  localparam int FULL_LINE = 1500;
  localparam int ACTIVE_LINES = 1080;
  localparam int LAST_LINE = 2047;
  localparam int FIELD_BYTES = 2880;
  localparam int FIELD_LEVELS = 1920;
  localparam int FIELD_LIMIT = 46500;
  localparam int ACCESS_CYCLES = 16;
  localparam int SOFT_STOP_CYCLES = 19;     // access plus three cycles until the part stops
  localparam int RESTART_GUARD = 10;        // bytes keep this far from a restart
  localparam int TAP_WORDS = 256;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_FIELD_COUNT = 16'h0003;
  localparam logic [15:0] A_FIELD_CYCLES = 16'h0004;
  localparam logic [15:0] A_LEVEL_COUNT = 16'h0005;
  localparam logic [15:0] A_LINE = 16'h0006;
  localparam logic [15:0] A_TAP = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h424C_5201;
  localparam logic [31:0] S_SHORT = 32'h0000_0001;
  localparam logic [31:0] S_EXCESS = 32'h0000_0002;
  localparam logic [31:0] S_REFUSED = 32'h0000_0004;
  localparam logic [31:0] S_LATE = 32'h0000_0008;
  localparam logic [31:0] S_BUSY = 32'h0000_0100;
  localparam logic [31:0] S_ACTIVE = 32'h0000_0200;
  localparam logic [31:0] S_FLAGS = 32'h0000_000F;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  real   period_ns = 10.0;
  int    short_line = 20;                   // fast-forward line length
  int unsigned rng_state = 32'h1234_5678;

  // CASE FILES
  localparam int CASE_COUNT = 9;
  localparam int WORKLOAD = 0;
  localparam int FIELD_B = 1;
  localparam int IMPULSE_H = 2;
  localparam int IMPULSE_V = 3;
  localparam int IMPULSE_R = 4;
  localparam int SINGLE_ZONE = 5;
  localparam int STEP = 6;
  localparam int RANDOM_TAPS = 7;
  localparam int EDGES = 8;
  localparam int STORE_LINES = 2400;
  localparam int FILE_WORDS = ACTIVE_LINES * LINE_WORDS + 2;
  localparam logic [35:0] HEX_EMPTY = 36'hF_0000_0000;

  string       case_name [CASE_COUNT] = '{"workload", "field_b", "impulse_h", "impulse_v", "impulse_r",
                                          "single_zone", "step", "random_taps", "edges"};
  bit          case_loaded [CASE_COUNT];
  logic [31:0] case_taps [CASE_COUNT][TAP_WORDS];
  logic  [7:0] case_levels [CASE_COUNT][FIELD_BYTES];
  int          case_line_count [CASE_COUNT];
  int          case_lines [CASE_COUNT][ACTIVE_LINES];
  int          case_row [CASE_COUNT][ACTIVE_LINES];    // line of the lum store, -1 when not listed
  logic [19:0] lum_store [STORE_LINES * LINE_WORDS];
  int          store_lines_used = 0;
  logic [35:0] hex_words [FILE_WORDS];

  // MONITOR STATE
  int          cycle = 0;                 // rising edges of tcon_clk
  bit          judging = 1'b0;            // outputs are judged once reset has acted
  int          reset_count = 0;
  int          reset_rise_cycle = 0;
  int          release_edges = 0;
  bit          engine_held = 1'b0;
  int          engine_free_edge = 0;
  bit          line_prev = 1'b0;
  bit          frame_prev = 1'b0;
  int          model_line = ACTIVE_LINES;
  int          start_total = 0;
  int          start_first = 0;           // first start since the last reset
  int          start_edge [16] = '{default: 0};
  int          start_line [16] = '{default: 0};
  int          start_row [16] = '{default: -1};
  int          start_case [16] = '{default: 0};
  int          check_case = -1;
  bit          line_pick [ACTIVE_LINES];
  int          lines_checked = 0;
  int          dont_care_until = 0;
  int          latency_probe = -1;
  int          latency_worst = 0;
  int          latency_count = 0;

  // DRIVER STATE
  int          tcon_next_edge = 0;
  int          spi_edge_cycle [0:160];
  real         spi_lag_ns = 50.0;
  real         spi_gap_ns = 100.0;
  bit          spi_active = 1'b0;
  logic [31:0] control_shadow = 32'h0;
  logic [31:0] tap_shadow [TAP_WORDS];
  bit          tap_known [TAP_WORDS];
  int          zone_first_cycle = 0;
  int          zone_last_cycle = 0;
  bit          zone_stop = 1'b0;
  int          fields_done = 0;
  int          level_count_five = 3;      // LEVEL_COUNT after five bytes, measured once
  bit          traffic_stop = 1'b0;       // drivers drop what they were about to send
  bit          tcon_hold = 1'b0;          // line starts wait
  bit          tcon_running = 1'b1;       // clocks stop in their low phase
  bit          zone_running = 1'b1;

  // REPORTING
  // The process that fails runs on to its next wait before $finish takes effect, so only the
  // first reason is printed.
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic int unsigned random_word();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    if (x == 0) x = 32'h1;
    rng_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  // CASE LOADING
  function automatic int read_hex(input string name, input string file, input int limit);
    int fd;
    int count;
    string path;
    path = {case_root, "/", name, "/", file};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s is missing", path));
    $fclose(fd);
    for (int i = 0; i <= limit && i < FILE_WORDS; i++) hex_words[i] = HEX_EMPTY;
    $readmemh(path, hex_words);
    count = 0;
    while (count < FILE_WORDS && hex_words[count] != HEX_EMPTY) count++;
    return count;
  endfunction

  function automatic void load_case(input int id);
    int count;
    int lines;
    int first_store;
    string name;
    if (case_loaded[id]) return;
    name = case_name[id];

    count = read_hex(name, "taps.hex", TAP_WORDS + 1);
    if (count != TAP_WORDS) fail($sformatf("%s/taps.hex holds %0d words, not %0d", name, count, TAP_WORDS));
    for (int i = 0; i < TAP_WORDS; i++) begin
      if (hex_words[i][35:32] != 4'h0) fail($sformatf("%s/taps.hex word %0d is wider than 32 bits", name, i));
      case_taps[id][i] = hex_words[i][31:0];
    end

    count = read_hex(name, "levels.hex", FIELD_BYTES + 1);
    if (count != FIELD_BYTES) fail($sformatf("%s/levels.hex holds %0d bytes, not %0d", name, count, FIELD_BYTES));
    for (int i = 0; i < FIELD_BYTES; i++) begin
      if (hex_words[i] > 36'hFF) fail($sformatf("%s/levels.hex entry %0d is not a byte", name, i));
      case_levels[id][i] = hex_words[i][7:0];
    end

    count = read_hex(name, "lines.hex", ACTIVE_LINES + 2);
    lines = (count > 0) ? int'(hex_words[0]) : -1;
    if (lines < 1 || lines > ACTIVE_LINES || count != lines + 1)
      fail($sformatf("%s/lines.hex is malformed (%0d entries)", name, count));
    if (store_lines_used + lines > STORE_LINES) fail("line store of the bench is full");
    for (int y = 0; y < ACTIVE_LINES; y++) case_row[id][y] = -1;
    first_store = store_lines_used;
    for (int i = 0; i < lines; i++) begin
      if (hex_words[i + 1] >= 36'(ACTIVE_LINES)) fail($sformatf("%s/lines.hex lists line %0d", name, hex_words[i + 1]));
      case_lines[id][i] = int'(hex_words[i + 1]);
      if (case_row[id][case_lines[id][i]] >= 0) fail($sformatf("%s/lines.hex lists line %0d twice", name, case_lines[id][i]));
      case_row[id][case_lines[id][i]] = first_store + i;
    end
    case_line_count[id] = lines;

    count = read_hex(name, "lum.hex", lines * LINE_WORDS + 1);
    if (count != lines * LINE_WORDS)
      fail($sformatf("%s/lum.hex holds %0d words, not %0d", name, count, lines * LINE_WORDS));
    for (int i = 0; i < lines * LINE_WORDS; i++) begin
      if (hex_words[i] > 36'hF_FFFF) fail($sformatf("%s/lum.hex word %0d is wider than 20 bits", name, i));
      lum_store[first_store * LINE_WORDS + i] = hex_words[i][19:0];
    end
    store_lines_used = first_store + lines;
    case_loaded[id] = 1'b1;
    note($sformatf("case %s: %0d lines", name, lines));
  endfunction

  // LINE START CAPTURE
  // The bench keeps its own copy of the input register and the line counter, and notes the
  // edge at which each start is taken.
  function automatic void take_start(input bit frame);
    int slot;
    int row;
    bit long_gap;
    if (frame) model_line = 0;
    else if (model_line < LAST_LINE) model_line = model_line + 1;
    long_gap = (start_total > start_first) && (cycle - start_edge[(start_total - 1) % 16] >= EXACT_GAP);
    row = -1;
    if (check_case >= 0 && model_line < ACTIVE_LINES && long_gap && line_pick[model_line])
      row = case_row[check_case][model_line];
    slot = start_total % 16;
    start_edge[slot] = cycle;
    start_line[slot] = model_line;
    start_row[slot] = row;
    start_case[slot] = (check_case >= 0) ? check_case : 0;
    start_total = start_total + 1;
    latency_probe = -1;
  endfunction

  always @(posedge tcon_clk) begin
    cycle = cycle + 1;
    if (!rst_n) release_edges = 0;
    else if (release_edges < 3) release_edges = release_edges + 1;
    if (engine_held && engine_free_edge != 0 && cycle >= engine_free_edge) begin
      engine_held = 1'b0;
      engine_free_edge = 0;
    end
    if (rst_n && release_edges >= (test_mode ? 1 : 3) && !engine_held) begin
      if (tcon_frame_start && !frame_prev) take_start(1'b1);
      else if (tcon_line_start && !line_prev) take_start(1'b0);
    end
    frame_prev = tcon_frame_start;
    line_prev = tcon_line_start;
  end

  always @(negedge rst_n) begin
    judging = 1'b1;
    reset_count = reset_count + 1;
    release_edges = 0;
    start_first = start_total;
    model_line = ACTIVE_LINES;
    engine_held = 1'b0;
    engine_free_edge = 0;
    dont_care_until = 0;
    latency_probe = -1;
    control_shadow = 32'h0;
  end

  // LUMINANCE CHECK
  // Words are judged half a cycle after the edge that launched them. A line cut by a newer
  // start may end at any cycle before the newer line's first word, so only that window is free.
  function automatic void check_output();
    int c;
    int show;
    int slot;
    int word;
    bit pending;
    bit expect_word;
    logic [19:0] expected;
    c = cycle;
    show = -1;
    pending = 1'b0;
    for (int k = (start_total - start_first > 16) ? start_total - 16 : start_first; k < start_total; k++) begin
      slot = k % 16;
      if (start_edge[slot] + LATENCY <= c) show = slot;
      else if (start_edge[slot] < c) pending = 1'b1;
    end
    expect_word = 1'b0;
    word = -1;
    if (show >= 0 && start_line[show] < ACTIVE_LINES) begin
      word = c - start_edge[show] - LATENCY;
      expect_word = (word < LINE_WORDS);
    end

    if (!lum_valid && lum_data != 20'h0) begin
      fail($sformatf("lum_data is 0x%05h while lum_valid is low", lum_data));
      return;
    end

    // latency measured from idle
    if (start_total > start_first) begin
      slot = (start_total - 1) % 16;
      if (start_edge[slot] == c && start_line[slot] < ACTIVE_LINES && !lum_valid && c >= dont_care_until)
        latency_probe = c;
      else if (latency_probe >= 0 && lum_valid) begin
        if (c - latency_probe > latency_worst) latency_worst = c - latency_probe;
        latency_count = latency_count + 1;
        latency_probe = -1;
      end
    end

    if (c < dont_care_until) return;
    if (expect_word && pending) return;
    if (lum_valid !== expect_word) begin
      if (expect_word && word == 0)
        fail($sformatf("line %0d has no first word %0d cycles after its start", start_line[show], LATENCY));
      else if (expect_word)
        fail($sformatf("line %0d ends at word %0d of %0d", start_line[show], word, LINE_WORDS));
      else if (show >= 0 && start_line[show] >= ACTIVE_LINES)
        fail($sformatf("lum_valid is high in blank line %0d", start_line[show]));
      else
        fail("lum_valid is high outside the words of a line");
      return;
    end
    if (expect_word && start_row[show] >= 0) begin
      expected = lum_store[start_row[show] * LINE_WORDS + word];
      if (lum_data !== expected)
        fail($sformatf("%s line %0d word %0d is 0x%05h, expected 0x%05h", case_name[start_case[show]],
                       start_line[show], word, lum_data, expected));
      if (word == LINE_WORDS - 1) lines_checked = lines_checked + 1;
    end
  endfunction

  always @(negedge tcon_clk) begin
    if (judging) check_output();
  end

  // lum_clk follows tcon_clk
  always @(posedge tcon_clk) begin
    #(period_ns / 4.0);
    if (judging && rst_n && lum_clk !== 1'b1) fail("lum_clk is low in the high phase of tcon_clk");
  end

  always @(negedge tcon_clk) begin
    #(period_ns / 4.0);
    if (judging && rst_n && lum_clk !== 1'b0) fail("lum_clk is high in the low phase of tcon_clk");
  end

  // TIMING HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge tcon_clk);
  endtask

  task automatic wait_until_cycle(input int target);
    do @(negedge tcon_clk); while (cycle < target);
  endtask

  // RESETS
  task automatic stop_clocks();
    tcon_running = 1'b0;
    zone_running = 1'b0;
    wait (!tcon_clk && !zone_clk);
    #2.0;
  endtask

  task automatic start_clocks();
    #2.0;
    tcon_running = 1'b1;
    zone_running = 1'b1;
  endtask

  // rst_n at its minimum length while tcon_clk, zone_clk and spi_sclk stand still
  task automatic reset_stopped();
    stop_clocks();
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    #20.0;
    start_clocks();
  endtask

  task automatic power_up(input bit clocks_stopped = 1'b0);
    // Real edges on rst_n and on the SPI frame reset, so that every domain resets from any start state
    if (clocks_stopped) stop_clocks();
    #1.0 spi_cs_n = 1'b0;
    #1.0 rst_n = 1'b0;
    #1.0 spi_cs_n = 1'b1;
    if (clocks_stopped) begin
      #39.0;                              // 40 ns low, the minimum
    end else begin
      repeat (6) @(posedge tcon_clk);
      #(period_ns / 4.0);
    end
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    for (int w = 0; w < TAP_WORDS; w++) tap_known[w] = 1'b0;
    if (clocks_stopped) begin
      #20.0;
      start_clocks();
      expect_quiet("first rst_n with the clocks stopped");
    end
  endtask

  task automatic reset_pulse(input real low_ns);
    @(posedge tcon_clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  // rst_n rises 4 ns after a falling edge of zone_clk, which is at least 1 ns clear of every
  // rising edge of both clocks, so the next rising edge of zone_clk is edge 1
  task automatic reset_zone_aligned();
    @(negedge zone_clk);
    #4.0;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  // TCON DRIVER
  // A start is set up at the falling edge before the rising edge that takes it and is held for
  // one cycle; length is the earliest edge of the next start, counted from this one.
  task automatic tcon_start(input bit frame, input bit line, input int length);
    int target;
    if (traffic_stop) return;
    while (tcon_hold) @(negedge tcon_clk);
    target = tcon_next_edge;
    if (target < cycle + 2) target = cycle + 2;
    if (engine_held && engine_free_edge != 0 && target < engine_free_edge) target = engine_free_edge;
    // a byte this close to a restart may count on either side of it
    if ((frame || model_line == ACTIVE_LINES - 1) && target < zone_last_cycle + RESTART_GUARD)
      target = zone_last_cycle + RESTART_GUARD;
    do @(negedge tcon_clk); while (cycle < target - 1);
    if (traffic_stop) return;
    tcon_frame_start = frame;
    tcon_line_start = line;
    @(negedge tcon_clk);
    tcon_frame_start = 1'b0;
    tcon_line_start = 1'b0;
    tcon_next_edge = target + length;
  endtask

  // One start pin high at the rising edge numbered edge_cycle alone
  task automatic tcon_pulse(input bit frame, input int edge_cycle);
    wait_until_cycle(edge_cycle - 1);
    if (cycle != edge_cycle - 1) fail($sformatf("start pulse for edge %0d set up too late", edge_cycle));
    tcon_frame_start = frame;
    tcon_line_start = !frame;
    @(negedge tcon_clk);
    tcon_frame_start = 1'b0;
    tcon_line_start = 1'b0;
  endtask

  // Holds the line starts and waits until one that was already on its way has gone out
  task automatic tcon_quiesce();
    tcon_hold = 1'b1;
    wait_until_cycle(((tcon_next_edge > cycle) ? tcon_next_edge : cycle) + 3);
  endtask

  function automatic int last_start_edge();
    return (start_total > start_first) ? start_edge[(start_total - 1) % 16] : -100000;
  endfunction

  function automatic int frame_line_length(input int y, input int full_last);
    if (y <= full_last) return FULL_LINE;
    if (y + 1 < ACTIVE_LINES && line_pick[y + 1]) return EXACT_GAP;
    if (line_pick[y]) return LINE_WORDS + LATENCY + 3;
    return short_line;
  endfunction

  // One frame from its start to the start of line 1080. Lines picked from the case get a
  // full-length predecessor and are compared word by word; pick = N takes every Nth listed line.
  task automatic run_frame(input int id, input int full_last, input int pick, input bit with_line);
    int expected;
    int checked_before;
    for (int y = 0; y < ACTIVE_LINES; y++) line_pick[y] = 1'b0;
    expected = 0;
    if (id >= 0) begin
      for (int i = 0; i < case_line_count[id]; i++) begin
        if (pick <= 1 || i % pick == 0 || i == case_line_count[id] - 1) begin
          line_pick[case_lines[id][i]] = 1'b1;
          expected = expected + 1;
        end
      end
    end
    check_case = id;
    checked_before = lines_checked;

    if (line_pick[0] || full_last >= 0) begin
      if (start_total == start_first) tcon_start(1'b0, 1'b1, EXACT_GAP);
      if (tcon_next_edge < last_start_edge() + EXACT_GAP) tcon_next_edge = last_start_edge() + EXACT_GAP;
    end
    for (int y = 0; y <= ACTIVE_LINES; y++)
      tcon_start(y == 0, (y != 0) || with_line, (y < ACTIVE_LINES) ? frame_line_length(y, full_last) : short_line);

    if (lines_checked - checked_before != expected)
      fail($sformatf("%0d of %0d picked lines of %s were checked", lines_checked - checked_before, expected,
                     (id >= 0) ? case_name[id] : "none"));
    if (id >= 0) note($sformatf("frame of %s: %0d lines exact", case_name[id], expected));
    check_case = -1;
    for (int y = 0; y < ACTIVE_LINES; y++) line_pick[y] = 1'b0;
  endtask

  task automatic blank_lines(input int count, input int length);
    repeat (count) tcon_start(1'b0, 1'b1, length);
  endtask

  // SPI HOST
  // Mode 0 at 10 MHz: MOSI moves 10 ns after a falling edge, MISO is sampled just before each
  // rising edge. A write to CONTROL is noted at its 56th edge, because the soft resets act
  // within a few cycles of it.
  function automatic void control_written(input logic [31:0] value, input int edge_cycle);
    bit engine_before;
    engine_before = control_shadow[1];
    control_shadow = value & 32'h3;
    if (value[1] && !engine_before) begin
      engine_held = 1'b1;
      engine_free_edge = 0;
      start_first = start_total;
      model_line = ACTIVE_LINES;
      latency_probe = -1;
      if (dont_care_until < edge_cycle + SOFT_STOP_CYCLES + 1) dont_care_until = edge_cycle + SOFT_STOP_CYCLES + 1;
    end else if (!value[1] && engine_before) begin
      engine_free_edge = edge_cycle + SOFT_STOP_CYCLES + 2;
    end
  endfunction

  task automatic spi_frame(input logic [159:0] tx, input int count, output logic [159:0] rx,
                           input int data_first, input int data_last,
                           input real cs_rise_ns = -1.0, input bit judge = 1'b1);
    logic [159:0] bits;
    int resets_before;
    bits = '0;
    resets_before = reset_count;
    if (spi_active) fail("two SPI transfers at once in the bench");
    spi_active = 1'b1;
    if (judging && judge && spi_miso !== 1'b0) fail("spi_miso is not 0 while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = tx[count - 1];
    #50.0;
    for (int i = 1; i <= count; i++) begin
      // after a reset inside the frame its remaining bits have no known framing
      if (judging && judge && reset_count == resets_before && (i < data_first || i > data_last) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is 1 before rising edge %0d, outside read data", i));
      bits[count - i] = spi_miso;
      spi_sclk = 1'b1;
      spi_edge_cycle[i] = cycle;
      if (i == 56 && tx[count - 1 -: 8] == CMD_WRITE && tx[count - 9 -: 16] == A_CONTROL && reset_count == resets_before)
        control_written(tx[count - 25 -: 32], cycle);
      if (i < count) begin
        #50.0 spi_sclk = 1'b0;
        #10.0 spi_mosi = tx[count - 1 - i];
        #40.0;
      end
    end
    if (cs_rise_ns >= 0.0) begin
      #(cs_rise_ns) spi_cs_n = 1'b1;
      #(50.0 - cs_rise_ns) spi_sclk = 1'b0;
    end else begin
      #50.0 spi_sclk = 1'b0;
      #(spi_lag_ns) spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    rx = bits;
    #(spi_gap_ns);
    spi_active = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [159:0] tx;
    logic [159:0] rx;
    tx = '0;
    tx[63:0] = {CMD_READ, address, 8'h00, 32'h0};
    spi_frame(tx, 64, rx, 33, 64);
    value = rx[31:0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input real cs_rise_ns = -1.0);
    logic [159:0] tx;
    logic [159:0] rx;
    tx = '0;
    tx[55:0] = {CMD_WRITE, address, value};
    spi_frame(tx, 56, rx, 999, 0, cs_rise_ns);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: address 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, value,
                     expected, mask));
  endtask

  function automatic bit tap_used(input int word);
    return (word <= 12) || (word >= 16 && word <= 28) || (word >= 32 && word <= 231);
  endfunction

  // Only the words that differ from what the bench last wrote go out, because the tap memory
  // keeps its contents through every reset.
  task automatic load_taps(input int id);
    int written;
    written = 0;
    for (int w = 0; w < TAP_WORDS; w++) begin
      if (tap_used(w) && (!tap_known[w] || tap_shadow[w] != case_taps[id][w])) begin
        reg_write(A_TAP + w[15:0], case_taps[id][w]);
        tap_shadow[w] = case_taps[id][w];
        tap_known[w] = 1'b1;
        written = written + 1;
      end
    end
    note($sformatf("taps of %s loaded, %0d words written", case_name[id], written));
  endtask

  // ZONE PORT
  task automatic zone_byte(input logic [7:0] value);
    @(negedge zone_clk);
    zone_valid = 1'b1;
    zone_data = value;
    @(posedge zone_clk);
    zone_last_cycle = cycle;
  endtask

  task automatic zone_idle();
    @(negedge zone_clk);
    zone_valid = 1'b0;
    zone_data = 8'h00;
  endtask

  task automatic send_levels(input int id, input int first, input int count);
    zone_stop = 1'b0;
    for (int i = 0; i < count && !zone_stop; i++) begin
      zone_byte(case_levels[id][(first + i) % FIELD_BYTES]);
      if (i == 0) zone_first_cycle = zone_last_cycle;
    end
    zone_idle();
  endtask

  task automatic send_random_bytes(input int count);
    zone_stop = 1'b0;
    for (int i = 0; i < count && !zone_stop; i++) zone_byte(8'(random_word()));
    zone_idle();
  endtask

  // Polls FIELD_COUNT until it reaches target. The register is taken within 16 cycles of the
  // 24th edge of a read, so completion lies between the last read that missed and that bound.
  task automatic wait_field(input int target, output int done_after, output int done_by);
    logic [31:0] value;
    done_after = zone_first_cycle;
    forever begin
      reg_read(A_FIELD_COUNT, value);
      if (value[15:0] == target[15:0]) begin
        done_by = spi_edge_cycle[24] + ACCESS_CYCLES;
        break;
      end
      done_after = spi_edge_cycle[24];
      if (cycle - zone_first_cycle > FIELD_LIMIT + 20000)
        fail($sformatf("field %0d not complete %0d cycles after its first byte", target, cycle - zone_first_cycle));
    end
    fields_done = target;
  endtask

  task automatic send_field(input int id);
    int after;
    int by;
    send_levels(id, 0, FIELD_BYTES);
    wait_field(fields_done + 1, after, by);
    note($sformatf("field of %s complete within %0d cycles of its first byte", case_name[id], by - zone_first_cycle));
  endtask

  // Level count after five bytes is taken from the design once, since a level may count as
  // written with its own last nibble or with its pair's third byte.
  task automatic measure_level_count_five();
    logic [31:0] value;
    wait_cycles(RESTART_GUARD);
    for (int i = 0; i < 5; i++) zone_byte(8'h5A + i[7:0]);
    zone_idle();
    wait_cycles(20);
    reg_read(A_LEVEL_COUNT, value);
    if (value != 32'd2 && value != 32'd3) fail($sformatf("LEVEL_COUNT is %0d after five bytes", value));
    level_count_five = value;
    zone_byte(8'hA5);
    zone_idle();
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 4, "LEVEL_COUNT after six bytes");
  endtask

  task automatic expect_five_bytes_aligned(input string what);
    for (int i = 0; i < 5; i++) zone_byte(8'hC3 ^ i[7:0]);
    zone_idle();
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, level_count_five, {what, ": LEVEL_COUNT after five bytes"});
  endtask

  task automatic expect_reset_values(input string what);
    reg_expect(A_ID, ID_VALUE, {what, ": ID"});
    reg_expect(A_CONTROL, 0, {what, ": CONTROL"});
    reg_expect(A_STATUS, 0, {what, ": STATUS"});
    reg_expect(A_FIELD_COUNT, 0, {what, ": FIELD_COUNT"});
    reg_expect(A_FIELD_CYCLES, 0, {what, ": FIELD_CYCLES"});
    reg_expect(A_LEVEL_COUNT, 0, {what, ": LEVEL_COUNT"});
    reg_expect(A_LINE, ACTIVE_LINES, {what, ": LINE"});
  endtask

  // Nothing may start by itself after a reset: no level, field, flag or line, and the
  // monitor sees no word on the luminance port meanwhile.
  task automatic expect_quiet(input string what);
    wait_cycles(50);
    expect_reset_values(what);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int done_after;
    int done_by;
    int measured;
    logic [31:0] value;
    load_case(WORKLOAD);
    power_up();
    reg_expect(A_ID, ID_VALUE, "ID");
    load_taps(WORKLOAD);

    // A blank of 30 full lines with the levels at full rate from its start, then a frame. The
    // window up to the end of line 39 is ordinary use and suits a power estimate.
    $display("FIGURE power_from_ns %0d", int'($realtime));
    tcon_next_edge = cycle + 2;
    fork
      blank_lines(30, FULL_LINE);
      begin
        send_levels(WORKLOAD, 0, FIELD_BYTES);
        reg_expect(A_STATUS, S_BUSY, "STATUS while the engine runs", S_BUSY | S_FLAGS);
        wait_field(1, done_after, done_by);
      end
    join
    measured = done_by - zone_first_cycle;
    if (measured > FIELD_LIMIT) fail($sformatf("field took %0d cycles, limit %0d", measured, FIELD_LIMIT));
    reg_read(A_FIELD_CYCLES, value);
    if (int'(value) > done_by - zone_first_cycle || int'(value) < done_after - zone_first_cycle - 64)
      fail($sformatf("FIELD_CYCLES reads %0d, the bench saw completion %0d to %0d cycles after the first byte",
                     value, done_after - zone_first_cycle, done_by - zone_first_cycle));
    note($sformatf("field complete %0d to %0d cycles after its first byte, FIELD_CYCLES %0d",
                   done_after - zone_first_cycle, done_by - zone_first_cycle, value));
    reg_expect(A_STATUS, 0, "STATUS after the field");
    reg_expect(A_FIELD_COUNT, 1, "FIELD_COUNT after the field");
    reg_expect(A_LEVEL_COUNT, FIELD_LEVELS, "LEVEL_COUNT after the field");

    fork
      run_frame(WORKLOAD, 39, 1, 1'b1);
      begin
        wait (model_line == 40);
        $display("FIGURE power_to_ns %0d", int'($realtime));
      end
    join
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after the frame");
    reg_expect(A_STATUS, 0, "STATUS after the frame");
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after the blank restart");
    if (latency_count == 0) fail("no line latency was measured");
    $display("FIGURE field_cycles %0d", measured);
    $display("FIGURE line_latency_cycles %0d", latency_worst);
  endtask

  // SPI
  task automatic spi_expect_miso_quiet(input logic [159:0] tx, input int count);
    logic [159:0] rx;
    spi_frame(tx, count, rx, 999, 0);
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [159:0] tx;
    logic [159:0] rx;
    logic [31:0] pattern [8] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555,
                                 32'h8000_0001, 32'h0001_0000, 32'h0000_FFFF, 32'hFFFF_0000};
    int tap_word [8] = '{0, 1, 2, 127, 128, 170, 254, 255};
    logic [31:0] random_value [12];
    logic [7:0] bad_command [14] = '{8'h00, 8'h01, 8'h04, 8'h06, 8'h0A, 8'h0B, 8'h12, 8'h22,
                                     8'h42, 8'h82, 8'h83, 8'h13, 8'hFE, 8'hFF};
    int cut_length [9] = '{1, 8, 9, 23, 24, 25, 40, 54, 55};
    logic [15:0] unmapped [20] = '{16'h0007, 16'h0008, 16'h000F, 16'h0010, 16'h0040, 16'h0080, 16'h00FF,
                                   16'h0200, 16'h02FF, 16'h0300, 16'h1000, 16'h1001, 16'h1006, 16'h1100,
                                   16'h11FF, 16'h4000, 16'h8000, 16'h8001, 16'h8100, 16'hFFFF};

    // transfer as rst_n ends
    power_up();
    reg_expect(A_ID, ID_VALUE, "ID read at the first moment after reset");
    expect_reset_values("reset values");
    note("first transfer after reset and reset values pass");

    // tap memory
    for (int i = 0; i < 8; i++) reg_write(A_TAP + tap_word[i][15:0], pattern[i]);
    for (int i = 0; i < 8; i++) reg_expect(A_TAP + tap_word[i][15:0], pattern[i], "tap read back");
    for (int i = 0; i < 8; i++) reg_write(A_TAP + tap_word[i][15:0], ~pattern[i]);
    for (int i = 0; i < 8; i++) reg_expect(A_TAP + tap_word[i][15:0], ~pattern[i], "tap read back, inverted");
    for (int i = 0; i < 12; i++) begin
      random_value[i] = random_word();
      reg_write(A_TAP + 16'(20 * i + 3), random_value[i]);
    end
    for (int i = 0; i < 12; i++) reg_expect(A_TAP + 16'(20 * i + 3), random_value[i], "tap read back, random");
    note("tap memory write and read back pass");

    // unmapped addresses, with CONTROL and the tap memory holding values that an alias would show
    reg_write(A_CONTROL, 32'h1);
    reg_write(A_TAP, 32'hC001_D00D);
    reg_write(A_TAP + 16'hFF, 32'h600D_F00D);
    for (int i = 0; i < 20; i++) reg_expect(unmapped[i], 0, "unmapped address");
    for (int i = 0; i < 20; i++) reg_write(unmapped[i], 32'h0000_0002 | (i << 4));
    reg_expect(A_CONTROL, 32'h1, "CONTROL after writes to unmapped addresses");
    reg_expect(A_TAP, 32'hC001_D00D, "tap word 0 after writes to unmapped addresses");
    reg_expect(A_TAP + 16'hFF, 32'h600D_F00D, "tap word 255 after writes to unmapped addresses");
    reg_write(A_CONTROL, 32'h0);

    // read-only registers
    reg_write(A_ID, 32'h0);
    reg_write(A_FIELD_COUNT, 32'hFFFF_FFFF);
    reg_write(A_FIELD_CYCLES, 32'hFFFF_FFFF);
    reg_write(A_LEVEL_COUNT, 32'hFFFF_FFFF);
    reg_write(A_LINE, 32'h0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    expect_reset_values("after writes to read-only registers");

    // CONTROL bits
    reg_write(A_CONTROL, 32'hFFFF_FFFC);
    reg_expect(A_CONTROL, 32'h0, "CONTROL written with bits 31:2");
    reg_write(A_CONTROL, 32'hFFFF_FFFF);
    reg_expect(A_CONTROL, 32'h3, "CONTROL written with all ones");
    reg_expect(A_LINE, ACTIVE_LINES, "LINE under both soft resets");
    reg_write(A_CONTROL, 32'h1);
    reg_expect(A_CONTROL, 32'h1, "CONTROL.ZONE_RESET");
    reg_write(A_CONTROL, 32'h2);
    reg_expect(A_CONTROL, 32'h2, "CONTROL.ENGINE_RESET");
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_CONTROL, 32'h0, "CONTROL cleared");
    note("register access rules pass");

    // chip select rising right after the 56th bit
    spi_lag_ns = 0.0;
    reg_write(A_TAP + 16'd7, 32'h1357_9BDF);
    spi_lag_ns = 50.0;
    reg_expect(A_TAP + 16'd7, 32'h1357_9BDF, "write with spi_cs_n rising at the 56th falling edge");
    reg_write(A_TAP + 16'd7, 32'h2468_ACE0, 20.0);
    reg_expect(A_TAP + 16'd7, 32'h2468_ACE0, "write with spi_cs_n rising 20 ns after the 56th rising edge");
    reg_write(A_CONTROL, 32'h1, 20.0);
    reg_expect(A_CONTROL, 32'h1, "CONTROL write with spi_cs_n rising 20 ns after the 56th rising edge");
    reg_write(A_CONTROL, 32'h0, 20.0);
    reg_expect(A_CONTROL, 32'h0, "CONTROL cleared with an early spi_cs_n");

    // back to back with the shortest gaps
    spi_lag_ns = 0.0;
    spi_gap_ns = 50.0;
    reg_write(A_TAP + 16'd8, 32'hA1A2_A3A4);
    reg_expect(A_TAP + 16'd8, 32'hA1A2_A3A4, "back-to-back read after write");
    reg_write(A_TAP + 16'd9, 32'hB1B2_B3B4);
    reg_expect(A_TAP + 16'd8, 32'hA1A2_A3A4, "back-to-back read of the older word");
    reg_expect(A_TAP + 16'd9, 32'hB1B2_B3B4, "back-to-back read of the newer word");
    reg_write(A_CONTROL, 32'h1);
    reg_expect(A_CONTROL, 32'h1, "back-to-back CONTROL");
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_CONTROL, 32'h0, "back-to-back CONTROL cleared");
    reg_write(A_TAP + 16'd8, 32'hC1C2_C3C4);
    reg_write(A_TAP + 16'd8, 32'hD1D2_D3D4);
    reg_expect(A_TAP + 16'd8, 32'hD1D2_D3D4, "back-to-back writes to one word");
    reg_expect(A_ID, ID_VALUE, "back-to-back ID");
    spi_lag_ns = 50.0;
    spi_gap_ns = 100.0;
    note("back-to-back transfers and early chip select pass");

    // bad commands
    reg_write(A_TAP + 16'd10, 32'h0F0F_0F0F);
    for (int i = 0; i < 14; i++) begin
      tx = '0;
      tx[55:0] = {bad_command[i], A_TAP + 16'd10, 24'h00BAD0, bad_command[i]};
      spi_expect_miso_quiet(tx, 56);
      tx = '0;
      tx[55:0] = {bad_command[i], A_CONTROL, 32'h3};
      spi_expect_miso_quiet(tx, 56);
      tx = '0;
      tx[63:0] = {bad_command[i], A_ID, 8'h00, 32'h0};
      spi_expect_miso_quiet(tx, 64);
    end
    reg_expect(A_TAP + 16'd10, 32'h0F0F_0F0F, "tap word after bad commands");
    reg_expect(A_CONTROL, 32'h0, "CONTROL after bad commands");

    // transfers cut short
    reg_write(A_TAP + 16'd11, 32'h7777_7777);
    for (int i = 0; i < 9; i++) begin
      tx = '0;
      tx[55:0] = {CMD_WRITE, A_TAP + 16'd11, 32'hC0DE_0000 + i};
      tx = tx >> (56 - cut_length[i]);
      spi_expect_miso_quiet(tx, cut_length[i]);
      tx = '0;
      tx[55:0] = {CMD_WRITE, A_CONTROL, 32'h3};
      tx = tx >> (56 - cut_length[i]);
      spi_expect_miso_quiet(tx, cut_length[i]);
    end
    for (int n = 20; n < 64; n += 13) begin
      tx = '0;
      tx[63:0] = {CMD_READ, A_ID, 8'h00, 32'h0};
      tx = tx >> (64 - n);
      spi_frame(tx, n, rx, 33, 64);
      for (int i = 33; i <= n; i++)
        if (rx[n - i] !== ID_VALUE[64 - i]) fail($sformatf("data bit at edge %0d of a read cut after %0d bits", i, n));
    end
    reg_expect(A_TAP + 16'd11, 32'h7777_7777, "tap word after writes cut short");
    reg_expect(A_CONTROL, 32'h0, "CONTROL after writes cut short");
    reg_expect(A_ID, ID_VALUE, "ID after reads cut short");
    note("bad commands and transfers cut short pass");

    // bits after the end
    tx = '0;
    tx[111:0] = {CMD_WRITE, A_TAP + 16'd12, 32'h1212_3434, CMD_WRITE, A_TAP + 16'd13, 32'h5656_7878};
    spi_expect_miso_quiet(tx, 112);
    reg_expect(A_TAP + 16'd12, 32'h1212_3434, "write followed by extra bits");
    reg_write(A_TAP + 16'd13, 32'h0D0D_0D0D);
    tx = '0;
    tx[119:0] = {CMD_READ, A_ID, 8'h00, 32'h0, CMD_WRITE, A_TAP + 16'd13, 32'h9999_9999};
    spi_frame(tx, 120, rx, 33, 64);
    if (rx[87:56] !== ID_VALUE) fail($sformatf("read followed by extra bits returns 0x%08h", rx[87:56]));
    reg_expect(A_TAP + 16'd13, 32'h0D0D_0D0D, "extra bits after a read are ignored");
    note("bits after the end of a transfer pass");

    // rst_n low during a transfer
    reg_write(A_TAP + 16'd14, 32'hEEEE_1111);
    tx = '0;
    tx[55:0] = {CMD_WRITE, A_TAP + 16'd14, 32'h2222_DDDD};
    fork
      spi_frame(tx, 56, rx, 999, 0, -1.0, 1'b0);
      begin
        #3020.0;
        reset_pulse(40.0);
      end
    join
    reg_expect(A_TAP + 16'd14, 32'hEEEE_1111, "write with rst_n low in its middle");
    expect_reset_values("after rst_n during a transfer");
    note("rst_n during a transfer passes");

    // flags and write-1-to-clear
    wait_cycles(RESTART_GUARD);
    for (int i = 0; i < 3; i++) zone_byte(8'(8'h11 * i));
    zone_idle();
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 2, "LEVEL_COUNT after three bytes");
    tcon_next_edge = cycle + 2;
    tcon_start(1'b1, 1'b0, 2);
    wait_cycles(RESTART_GUARD);
    zone_byte(8'h99);
    zone_idle();
    wait_cycles(20);
    reg_expect(A_STATUS, S_SHORT | S_REFUSED | S_ACTIVE, "FIELD_SHORT and BYTES_REFUSED");
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after the frame start");
    reg_expect(A_LINE, 0, "LINE after the frame start");
    reg_write(A_STATUS, S_SHORT);
    reg_expect(A_STATUS, S_REFUSED | S_ACTIVE, "FIELD_SHORT cleared alone");
    reg_write(A_STATUS, S_EXCESS | S_LATE | S_BUSY | S_ACTIVE | 32'hFFFF_0000);
    reg_expect(A_STATUS, S_REFUSED | S_ACTIVE, "clear of flags that are not set");
    reg_write(A_STATUS, S_REFUSED);
    reg_expect(A_STATUS, S_ACTIVE, "BYTES_REFUSED cleared");

    blank_lines(ACTIVE_LINES, 4);
    wait_cycles(RESTART_GUARD);
    reg_expect(A_STATUS, 0, "STATUS in the blank");
    send_levels(FIELD_B, 0, FIELD_BYTES);
    send_random_bytes(3);
    wait_cycles(20);
    reg_expect(A_STATUS, S_EXCESS | S_BUSY, "BYTES_EXCESS", ~S_REFUSED);
    reg_expect(A_LEVEL_COUNT, FIELD_LEVELS, "LEVEL_COUNT after excess bytes");
    tcon_next_edge = cycle + 2;
    tcon_start(1'b1, 1'b1, 2);
    wait_cycles(20);
    reg_expect(A_STATUS, S_EXCESS | S_LATE | S_BUSY | S_ACTIVE, "FIELD_LATE", ~S_REFUSED);
    reg_write(A_STATUS, S_EXCESS);
    reg_expect(A_STATUS, S_LATE | S_BUSY | S_ACTIVE, "BYTES_EXCESS cleared alone", ~S_REFUSED);
    reg_write(A_STATUS, S_LATE | S_REFUSED);
    reg_expect(A_STATUS, S_BUSY | S_ACTIVE, "FIELD_LATE cleared");
    reg_write(A_CONTROL, 32'h2);
    reg_expect(A_STATUS, 0, "STATUS under the engine soft reset");
    reg_expect(A_LINE, ACTIVE_LINES, "LINE under the engine soft reset");
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_FIELD_COUNT, 0, "FIELD_COUNT after a stopped field");
    reg_expect(A_STATUS, 0, "STATUS after the engine soft reset");
    note("status flags and write-1-to-clear pass");

    // FIELD_CYCLES saturates when the levels trickle in
    wait_cycles(RESTART_GUARD);
    send_levels(WORKLOAD, 0, 3);
    wait_cycles(132000);
    send_levels(WORKLOAD, 3, FIELD_BYTES - 3);
    begin
      int after;
      int by;
      fields_done = 0;
      wait_field(1, after, by);
    end
    reg_expect(A_FIELD_CYCLES, 131071, "FIELD_CYCLES saturated");
    note("FIELD_CYCLES saturation passes");
  endtask

  // ZONE PORT RULES
  task automatic test_zone_rules();
    load_case(WORKLOAD);
    load_case(FIELD_B);
    power_up(1'b1);
    load_taps(WORKLOAD);

    // short burst, then a full field in the next blank
    send_levels(WORKLOAD, 0, 1000);
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 666, "LEVEL_COUNT after 1,000 bytes");
    run_frame(-1, -1, 1, 1'b0);
    reg_expect(A_STATUS, S_SHORT, "FIELD_SHORT after a short burst");
    reg_write(A_STATUS, S_FLAGS);
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after the restarts");
    send_field(WORKLOAD);
    run_frame(WORKLOAD, -1, 4, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after a clean field");
    note("short burst passes");

    // long burst: excess while the engine runs, then after it
    wait_cycles(RESTART_GUARD);
    send_levels(FIELD_B, 0, FIELD_BYTES + 6);
    wait_cycles(20);
    reg_expect(A_STATUS, S_EXCESS | S_BUSY, "BYTES_EXCESS during the engine run", ~S_REFUSED);
    reg_write(A_STATUS, S_FLAGS);
    begin
      int after;
      int by;
      wait_field(fields_done + 1, after, by);
    end
    send_random_bytes(1);
    wait_cycles(20);
    reg_expect(A_STATUS, S_EXCESS, "BYTES_EXCESS after the field");
    reg_expect(A_LEVEL_COUNT, FIELD_LEVELS, "LEVEL_COUNT after excess bytes");
    reg_write(A_STATUS, S_FLAGS);
    run_frame(FIELD_B, -1, 4, 1'b0);
    note("long burst passes");

    // one stray byte late in a blank with no field
    blank_lines(20, short_line);
    send_random_bytes(1);
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after one stray byte");
    run_frame(FIELD_B, -1, 6, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after one stray byte and a restart");
    send_field(WORKLOAD);
    run_frame(WORKLOAD, -1, 4, 1'b0);
    note("stray byte passes");

    // four stray bytes make two levels and a partial one, and the restart discards them
    send_random_bytes(4);
    run_frame(WORKLOAD, -1, 8, 1'b1);
    reg_expect(A_STATUS, S_SHORT, "FIELD_SHORT after four stray bytes", S_FLAGS);
    reg_write(A_STATUS, S_FLAGS);

    // rst_n in the middle of a burst
    wait_cycles(RESTART_GUARD);
    fork
      send_levels(FIELD_B, 0, FIELD_BYTES);
      begin
        wait_cycles(3000);
        zone_stop = 1'b1;
        reset_pulse(40.0);
      end
    join
    wait_cycles(10);
    fields_done = 0;
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after rst_n in a burst");
    send_field(FIELD_B);
    run_frame(FIELD_B, -1, 4, 1'b0);
    reg_expect(A_FIELD_COUNT, 1, "FIELD_COUNT after rst_n and one field");
    note("rst_n in a burst passes");

    // zone soft reset in the middle of a burst, bytes still coming while it holds
    wait_cycles(RESTART_GUARD);
    fork
      send_levels(WORKLOAD, 0, 2000);
      begin
        wait_cycles(2000);
        reg_write(A_CONTROL, 32'h1);
        reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT under the zone soft reset");
        zone_stop = 1'b1;
        reg_write(A_CONTROL, 32'h0);
      end
    join
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after the zone soft reset");
    reg_write(A_STATUS, S_FLAGS);
    send_field(WORKLOAD);
    run_frame(WORKLOAD, -1, 4, 1'b1);
    note("zone soft reset in a burst passes");

    // 1,000 bytes before the frame start and 1,880 during active lines
    wait_cycles(RESTART_GUARD);
    send_levels(FIELD_B, 0, 1000);
    fork
      run_frame(WORKLOAD, -1, 4, 1'b0);
      begin
        wait (model_line == 0);
        wait_cycles(RESTART_GUARD);
        send_levels(FIELD_B, 1000, FIELD_BYTES - 1000);
        reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after bytes in active lines");
      end
    join
    reg_expect(A_STATUS, S_SHORT | S_REFUSED, "FIELD_SHORT and BYTES_REFUSED after bytes in active lines");
    reg_write(A_STATUS, S_FLAGS);
    send_field(FIELD_B);
    run_frame(FIELD_B, -1, 2, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after the recovered field");
    note("bytes during active lines pass");
  endtask

  // LATE FIELD
  task automatic test_late_field();
    int line_1106;
    int line_1110;
    int frame_edge;
    int field_cycles;
    int first_byte;
    logic [31:0] value;
    load_case(WORKLOAD);
    load_case(FIELD_B);
    power_up(1'b1);
    load_taps(WORKLOAD);
    send_field(WORKLOAD);
    reg_read(A_FIELD_CYCLES, value);
    field_cycles = value;
    run_frame(WORKLOAD, -1, 8, 1'b1);

    // the same levels again, ending in line 1110
    line_1106 = 0;
    fork
      begin
        blank_lines(25, short_line);
        blank_lines(1, FULL_LINE);
        line_1106 = last_start_edge();
        blank_lines(4, FULL_LINE);
        line_1110 = last_start_edge();
      end
      begin
        wait (line_1106 != 0);
        wait_until_cycle(line_1106 + 4 * FULL_LINE + 300 - 2 * FIELD_BYTES);
        send_levels(WORKLOAD, 0, FIELD_BYTES);
      end
    join
    if (zone_last_cycle <= line_1110 || zone_last_cycle >= line_1110 + FULL_LINE)
      fail("late levels did not end in line 1110");
    run_frame(WORKLOAD, 39, 1, 1'b1);
    reg_expect(A_STATUS, S_LATE, "FIELD_LATE after the late field");
    reg_expect(A_FIELD_COUNT, 2, "FIELD_COUNT after the late field");
    reg_write(A_STATUS, S_FLAGS);
    fields_done = 2;
    note("late field passes");

    // field B completes in line 1110, shortly before the frame start
    wait_cycles(RESTART_GUARD);
    fork
      send_levels(FIELD_B, 0, FIELD_BYTES);
      blank_lines(28, short_line);
    join
    first_byte = zone_first_cycle;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    tcon_next_edge = first_byte + field_cycles - 950;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    line_1110 = last_start_edge();
    if (model_line != 1110) fail($sformatf("bench is in line %0d, not 1110", model_line));
    frame_edge = line_1110 + EXACT_GAP;

    // a read whose value is taken at least 64 cycles before line 0 must see the field complete
    fork
      run_frame(FIELD_B, -1, 1, 1'b1);
      begin
        wait_until_cycle(frame_edge - 80 - 235);
        reg_read(A_FIELD_COUNT, value);
        if (spi_edge_cycle[24] + ACCESS_CYCLES > frame_edge - 64) fail("completion read of field B came too late");
        if (value != 3) fail("field B is not complete 64 cycles before line 0");
      end
    join
    reg_read(A_FIELD_CYCLES, value);
    if (first_byte + int'(value) <= line_1110)
      fail($sformatf("field B completed before line 1110 (FIELD_CYCLES %0d)", value));
    note($sformatf("field B completed at most %0d cycles before line 0 and after the start of line 1110",
                   frame_edge - (first_byte + int'(value))));
    reg_expect(A_STATUS, 0, "STATUS after field B");
  endtask

  // FILTER CASES
  task automatic filter_case(input int id);
    load_case(id);
    load_taps(id);
    wait_cycles(RESTART_GUARD);
    send_field(id);
    run_frame(id, -1, 1, 1'b1);
  endtask

  task automatic test_filters(input int set);
    power_up(1'b1);
    if (set == 0) begin
      filter_case(IMPULSE_H);
      filter_case(IMPULSE_V);
      filter_case(IMPULSE_R);
      filter_case(STEP);
    end else begin
      filter_case(SINGLE_ZONE);
      filter_case(EDGES);
      filter_case(RANDOM_TAPS);
    end
  endtask

  // TAPS DURING THE ENGINE RUN
  task automatic test_taps_during_engine();
    int writes_in_run;
    int write_edge [TAP_WORDS];
    int loaded_cycles;
    logic [31:0] value;
    load_case(WORKLOAD);
    load_case(RANDOM_TAPS);
    power_up(1'b1);
    load_taps(WORKLOAD);

    // new taps from the last byte on, every fourth word read back at once
    send_levels(WORKLOAD, 0, FIELD_BYTES);
    for (int w = 0; w < TAP_WORDS; w++) begin
      write_edge[w] = 32'h7FFF_FFFF;
      if (tap_used(w)) begin
        reg_write(A_TAP + w[15:0], case_taps[RANDOM_TAPS][w]);
        write_edge[w] = spi_edge_cycle[56];
        tap_shadow[w] = case_taps[RANDOM_TAPS][w];
        if (w % 4 == 0) reg_expect(A_TAP + w[15:0], case_taps[RANDOM_TAPS][w], "tap read back after its write");
      end
    end
    reg_expect(A_FIELD_COUNT, 1, "FIELD_COUNT after the run under tap writes");
    reg_read(A_FIELD_CYCLES, value);
    loaded_cycles = value;
    writes_in_run = 0;
    for (int w = 0; w < TAP_WORDS; w++)
      if (write_edge[w] < zone_first_cycle + loaded_cycles) writes_in_run = writes_in_run + 1;
    if (writes_in_run < 20) fail($sformatf("only %0d tap writes overlapped the engine run", writes_in_run));
    note($sformatf("%0d tap words written while the engine ran", writes_in_run));
    for (int w = 0; w < TAP_WORDS; w++)
      if (tap_used(w)) reg_expect(A_TAP + w[15:0], case_taps[RANDOM_TAPS][w], "tap word after the full load");
    fields_done = 1;

    // the next field, with the new taps and no SPI traffic on the tap memory
    run_frame(-1, -1, 1, 1'b1);
    wait_cycles(RESTART_GUARD);
    send_field(RANDOM_TAPS);
    reg_read(A_FIELD_CYCLES, value);
    if (int'(value) > loaded_cycles + 4 || int'(value) < loaded_cycles - 4)
      fail($sformatf("field took %0d cycles under tap writes and %0d without", loaded_cycles, value));
    run_frame(RANDOM_TAPS, -1, 1, 1'b0);
  endtask

  // RESETS
  task automatic random_traffic(input int length);
    int finish;
    finish = cycle + length;
    traffic_stop = 1'b0;
    dont_care_until = 32'h7FFF_FFFF;
    fork
      begin
        while (!traffic_stop && cycle < finish) begin
          if (random_range(0, 40) == 0) tcon_start(1'b1, random_range(0, 1) == 1, random_range(2, 300));
          else tcon_start(1'b0, 1'b1, random_range(2, 300));
        end
      end
      begin
        while (!traffic_stop && cycle < finish) begin
          send_random_bytes(random_range(1, 60));
          wait_cycles(random_range(1, 200));
        end
      end
      begin
        logic [31:0] value;
        while (!traffic_stop && cycle < finish) begin
          case (random_range(0, 3))
            0: reg_write(A_CONTROL, random_range(0, 3));
            1: reg_write(A_STATUS, random_word());
            2: reg_write(16'(random_range(7, 255)), random_word());
            default: reg_read(16'(random_range(0, 7)), value);
          endcase
        end
      end
    join
  endtask

  // START SET OF LINE 0 AFTER AN ENGINE SOFT RESET
  // The first blank line after each release starts at the earliest edge the bench may use and
  // lasts 2 to 20 cycles, so its two starts fall on different steps of the forming of the line 0
  // start set. Line 0 follows a full line and must be exact.
  task automatic first_blank_line_sweep(input int id);
    int free_edge;
    int checked_before;
    for (int length = 2; length <= 20; length++) begin
      // Start the SPI frames on a falling edge of tcon_clk, so the release falls on the same
      // cycle in every pass.
      wait_cycles(1);
      spi_lag_ns = 0.0;
      spi_gap_ns = 50.0;
      reg_write(A_CONTROL, 32'h2);
      reg_write(A_CONTROL, 32'h0);
      spi_lag_ns = 50.0;
      spi_gap_ns = 100.0;
      free_edge = spi_edge_cycle[56] + SOFT_STOP_CYCLES + 2;

      tcon_next_edge = free_edge;
      tcon_start(1'b0, 1'b1, length);
      if (last_start_edge() != free_edge) fail("first line start after the engine soft reset was late");
      tcon_start(1'b0, 1'b1, EXACT_GAP);

      check_case = id;
      line_pick[0] = 1'b1;
      checked_before = lines_checked;
      tcon_start(1'b1, 1'b0, 2);
      wait_cycles(LINE_WORDS + LATENCY + 3);
      if (lines_checked != checked_before + 1)
        fail($sformatf("line 0 after a first blank line of %0d cycles was not checked", length));
      check_case = -1;
      line_pick[0] = 1'b0;
    end
    note("line 0 after engine soft resets and short first blank lines passes");
  endtask

  task automatic test_resets();
    logic [159:0] tx;
    logic [159:0] rx;
    int edge_56;
    load_case(WORKLOAD);
    load_case(FIELD_B);
    power_up();
    load_taps(WORKLOAD);
    reg_write(A_TAP + 16'd250, 32'h2500_0250);
    measure_level_count_five();
    reg_write(A_CONTROL, 32'h1);
    reg_write(A_CONTROL, 32'h0);

    // random traffic, then rst_n at its minimum length with the soft resets held
    random_traffic(12000 + random_range(0, 4000));
    reg_write(A_CONTROL, 32'h3);
    fork
      random_traffic(4000);
      begin
        wait_cycles(random_range(200, 2000));
        traffic_stop = 1'b1;
        zone_stop = 1'b1;
        reset_pulse(40.0);
      end
    join
    traffic_stop = 1'b0;
    wait_cycles(5);
    expect_reset_values("after random traffic and rst_n");
    reg_expect(A_TAP + 16'd250, 32'h2500_0250, "unused tap word after random traffic");
    wait_cycles(RESTART_GUARD);
    expect_five_bytes_aligned("after random traffic and rst_n");
    note("reset from random traffic passes");

    // first SPI transfer and first zone byte at their earliest moment after rst_n
    reset_pulse(40.0);
    fork
      reg_expect(A_ID, ID_VALUE, "ID read at the first moment after rst_n");
      begin
        @(posedge zone_clk);
        @(posedge zone_clk);
        for (int i = 0; i < 5; i++) zone_byte(8'h81 + i[7:0]);
        zone_idle();
      end
    join
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, level_count_five, "five bytes from the third zone clock after rst_n");
    note("first SPI transfer and first zone byte after rst_n pass");

    // zone port release: a byte at edge 2 alone is refused, bytes from edge 3 on count
    reset_zone_aligned();
    @(posedge zone_clk);
    zone_byte(8'hE7);
    zone_idle();
    expect_five_bytes_aligned("byte at zone_clk edge 2 after rst_n");
    reset_zone_aligned();
    @(posedge zone_clk);
    @(posedge zone_clk);
    for (int i = 0; i < 6; i++) zone_byte(8'h61 + i[7:0]);
    zone_idle();
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 4, "six bytes from zone_clk edge 3 after rst_n");

    // core release: a start at edge 2 alone is refused
    reset_pulse(40.0);
    tcon_pulse(1'b1, reset_rise_cycle + 2);
    wait_cycles(50);
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after a frame start at tcon_clk edge 2 after rst_n");
    reset_pulse(40.0);
    tcon_pulse(1'b0, reset_rise_cycle + 2);
    wait_cycles(50);
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after a line start at tcon_clk edge 2 after rst_n");
    note("release edges of the zone port and the core pass");

    // rst_n with every clock stopped in the fused pass. Ten bytes past the field leave both
    // FIFO pointers at 10, which sets every Gray bit in both synchronizers.
    reset_pulse(40.0);
    fields_done = 0;
    wait_cycles(RESTART_GUARD);
    send_levels(WORKLOAD, 0, FIELD_BYTES);
    send_random_bytes(10);
    wait_until_cycle(zone_first_cycle + 2 * FIELD_BYTES + 9000);
    reg_expect(A_STATUS, S_EXCESS | S_BUSY, "STATUS in the fused pass", ~S_REFUSED);
    reset_stopped();
    expect_quiet("after rst_n with the clocks stopped");
    send_field(FIELD_B);
    tcon_next_edge = cycle + 2;
    run_frame(FIELD_B, -1, 3, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after the field past rst_n with the clocks stopped");

    // the same in scan mode, where rst_n releases every domain at once
    send_random_bytes(10);
    wait_cycles(20);
    reg_expect(A_LEVEL_COUNT, 6, "LEVEL_COUNT after ten bytes in the blank");
    stop_clocks();
    test_mode = 1'b1;
    reset_stopped();
    wait_cycles(50);
    stop_clocks();
    test_mode = 1'b0;
    start_clocks();
    expect_quiet("after rst_n in scan mode with the clocks stopped");
    note("rst_n with the clocks stopped passes");

    // rst_n alone in mid traffic: burst, engine run, active line and a tap write
    reset_pulse(40.0);
    fields_done = 0;
    wait_cycles(RESTART_GUARD);
    send_levels(FIELD_B, 0, FIELD_BYTES);
    tx = '0;
    tx[55:0] = {CMD_WRITE, A_TAP + 16'd250, 32'hDEAD_0250};
    tcon_next_edge = cycle + 2;
    fork
      begin
        tcon_start(1'b1, 1'b0, EXACT_GAP);
        blank_lines(20, EXACT_GAP);
      end
      send_random_bytes(2000);
      begin
        #11000.0;
        spi_frame(tx, 56, rx, 999, 0, -1.0, 1'b0);
      end
      begin
        wait_cycles(1400);
        traffic_stop = 1'b1;
        zone_stop = 1'b1;
        reset_pulse(40.0);
      end
    join
    traffic_stop = 1'b0;
    expect_reset_values("after rst_n in mid traffic");
    reg_expect(A_TAP + 16'd250, 32'h2500_0250, "tap write cut by rst_n");

    // first line start at the third core edge after rst_n
    reset_pulse(40.0);
    tcon_next_edge = reset_rise_cycle + 3;
    tcon_start(1'b1, 1'b0, 2000);
    if (last_start_edge() != reset_rise_cycle + 3) fail("frame start was not taken at the third edge after rst_n");
    wait_cycles(50);
    reg_expect(A_LINE, 0, "LINE after a frame start at the third edge after rst_n");
    note("rst_n in mid traffic and first line start pass");

    // engine soft reset alone at its minimum length, engine and lines running
    reset_pulse(40.0);
    fields_done = 0;
    wait_cycles(RESTART_GUARD);
    send_levels(WORKLOAD, 0, FIELD_BYTES);
    tcon_next_edge = cycle + 2;
    tcon_start(1'b1, 1'b1, EXACT_GAP);
    blank_lines(3, EXACT_GAP);
    wait_cycles(200);
    spi_lag_ns = 0.0;
    spi_gap_ns = 50.0;
    reg_write(A_CONTROL, 32'h2);
    reg_write(A_CONTROL, 32'h0);
    edge_56 = spi_edge_cycle[56];
    spi_lag_ns = 50.0;
    spi_gap_ns = 100.0;
    tcon_next_edge = edge_56 + SOFT_STOP_CYCLES + 2;
    tcon_start(1'b1, 1'b0, 3000);
    if (last_start_edge() != edge_56 + SOFT_STOP_CYCLES + 2) fail("frame start after the engine soft reset was late");
    wait_cycles(200);
    reg_expect(A_LINE, 0, "LINE after the first frame start past the engine soft reset");
    reg_expect(A_STATUS, S_LATE | S_ACTIVE, "STATUS after the engine soft reset");
    reg_expect(A_FIELD_COUNT, 0, "FIELD_COUNT after a stopped field");
    reg_write(A_STATUS, S_FLAGS);

    // zone soft reset alone at its minimum length, in a burst
    blank_lines(ACTIVE_LINES, short_line);
    wait_cycles(RESTART_GUARD);
    spi_lag_ns = 0.0;
    spi_gap_ns = 50.0;
    fork
      send_levels(WORKLOAD, 0, 1500);
      begin
        wait_cycles(1000);
        reg_write(A_CONTROL, 32'h1);
        zone_stop = 1'b1;
        reg_write(A_CONTROL, 32'h0);
      end
    join
    edge_56 = spi_edge_cycle[56];
    spi_lag_ns = 50.0;
    spi_gap_ns = 100.0;
    wait_until_cycle(edge_56 + ACCESS_CYCLES);
    #(3 * 20.0);
    expect_five_bytes_aligned("first byte after the zone soft reset");
    reg_expect(A_STATUS, 0, "STATUS after the zone soft reset", ~S_SHORT);
    note("engine and zone soft resets alone pass");

    // SPI frame reset alone: a write cut by spi_cs_n, then a transfer 50 ns later
    spi_gap_ns = 50.0;
    tx = '0;
    tx[55:0] = {CMD_WRITE, A_TAP + 16'd250, 32'hBAD0_0250};
    tx = tx >> 16;
    spi_expect_miso_quiet(tx, 40);
    reg_expect(A_TAP + 16'd250, 32'h2500_0250, "first transfer after a cut one");
    spi_gap_ns = 100.0;

    // rst_n swept over the crossing of the last byte of four
    for (int step = 0; step < 48; step++) begin
      real offset;
      offset = 2.5 * step + 0.7;
      wait_cycles(RESTART_GUARD);
      for (int i = 0; i < 3; i++) zone_byte(8'h3C + i[7:0]);
      fork
        begin
          zone_byte(8'h3F);
          zone_idle();
        end
        begin
          #(20.0 + offset);
          rst_n = 1'b0;
          #40.0;
          rst_n = 1'b1;
          reset_rise_cycle = cycle;
        end
      join
      @(posedge zone_clk);
      @(posedge zone_clk);
      expect_five_bytes_aligned($sformatf("rst_n %0.1f ns after a byte", offset));
    end
    note("rst_n sweep over the zone crossing passes");

    // zone soft reset swept over the crossing of the last byte of four
    for (int step = 0; step < 16; step++) begin
      fork
        reg_write(A_CONTROL, 32'h1);
        begin
          #(50.0 + 5500.0 - 4 * 20.0 - 60.0 + 20.0 * step);
          for (int i = 0; i < 4; i++) zone_byte(8'h96 + i[7:0]);
          zone_idle();
        end
      join
      reg_write(A_CONTROL, 32'h0);
      wait_until_cycle(spi_edge_cycle[56] + ACCESS_CYCLES);
      #(3 * 20.0);
      expect_five_bytes_aligned($sformatf("zone soft reset, step %0d", step));
    end
    note("zone soft reset sweep over the zone crossing passes");

    // engine soft reset in a frame of a complete field, then exact lines
    run_frame(-1, -1, 1, 1'b0);
    reg_write(A_STATUS, S_FLAGS);
    wait_cycles(RESTART_GUARD);
    send_field(FIELD_B);
    fork
      run_frame(-1, -1, 1, 1'b1);
      begin
        wait (model_line == 300);
        tcon_quiesce();
        reg_write(A_CONTROL, 32'h2);
        wait_until_cycle(spi_edge_cycle[56] + SOFT_STOP_CYCLES + 2);
        tcon_hold = 1'b0;
        reg_expect(A_LINE, ACTIVE_LINES, "LINE under the engine soft reset");
        tcon_quiesce();
        reg_write(A_CONTROL, 32'h0);
        tcon_hold = 1'b0;
      end
    join
    run_frame(FIELD_B, -1, 3, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after the last field", S_FLAGS);
    note("field after every reset passes");

    // engine soft resets with the field complete, each followed by a short blank line
    first_blank_line_sweep(FIELD_B);
    reg_expect(A_FIELD_COUNT, fields_done, "FIELD_COUNT after the engine soft resets");
  endtask

  // LINE TIMING
  task automatic test_lines();
    int cut [20] = '{1100, 968, 967, 966, 965, 960, 500, 100, 12, 9, 8, 7, 6, 5, 4, 3, 2, 2, 1200, 1000};
    power_up();
    wait_cycles(2);
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after reset");
    reg_expect(A_STATUS, 0, "STATUS after reset");

    // blank lines and the line counter limit
    tcon_next_edge = cycle + 2;
    blank_lines(5, 1000);
    reg_expect(A_LINE, ACTIVE_LINES + 5, "LINE after five blank lines");
    blank_lines(LAST_LINE - ACTIVE_LINES - 5, 2);
    wait_cycles(5);
    reg_expect(A_LINE, LAST_LINE, "LINE at its limit");
    blank_lines(3, 2);
    wait_cycles(5);
    reg_expect(A_LINE, LAST_LINE, "LINE held at its limit");

    // frame start alone, lines cut short by line starts of every length
    tcon_start(1'b1, 1'b0, 3000);
    reg_expect(A_LINE, 0, "LINE after a frame start");
    reg_expect(A_STATUS, S_ACTIVE, "LINE_ACTIVE in line 0");
    for (int i = 0; i < 20; i++) tcon_start(1'b0, 1'b1, cut[i]);
    wait_cycles(50);
    reg_expect(A_LINE, 20, "LINE after cut lines");

    // frame start with a line start, and frame start cutting a line
    tcon_start(1'b1, 1'b1, 500);
    tcon_start(1'b1, 1'b0, 1000);
    tcon_start(1'b0, 1'b1, 3);
    tcon_start(1'b1, 1'b1, 1000);

    // long pulses give one start each
    wait_cycles(1000);
    tcon_line_start = 1'b1;
    wait_cycles(10);
    tcon_line_start = 1'b0;
    wait_cycles(1000);
    reg_expect(A_LINE, 1, "LINE after a line start held for ten cycles");
    tcon_frame_start = 1'b1;
    wait_cycles(6);
    tcon_frame_start = 1'b0;
    wait_cycles(1000);
    reg_expect(A_LINE, 0, "LINE after a frame start held for six cycles");
    tcon_next_edge = cycle + 2;
    tcon_start(1'b0, 1'b1, 1000);

    // latency on many lines, then the blank
    blank_lines(120, 980);
    blank_lines(ACTIVE_LINES - 122, short_line);
    tcon_start(1'b0, 1'b1, 1000);
    blank_lines(12, 1000);
    reg_expect(A_LINE, ACTIVE_LINES + 12, "LINE in the blank");
    reg_expect(A_STATUS, 0, "LINE_ACTIVE in the blank");
    tcon_start(1'b1, 1'b1, 1000);

    // random spacing and frame starts
    for (int i = 0; i < 400; i++) begin
      int choice;
      choice = random_range(0, 99);
      if (choice < 2) tcon_start(1'b1, random_range(0, 1) == 1, random_range(2, 1200));
      else if (choice < 50) tcon_start(1'b0, 1'b1, random_range(2, 40));
      else tcon_start(1'b0, 1'b1, random_range(900, 1200));
    end
    wait_cycles(1200);
    reg_expect(A_LINE, model_line, "LINE after random lines");

    // starts under the engine soft reset are not taken
    reg_write(A_CONTROL, 32'h2);
    wait_cycles(SOFT_STOP_CYCLES + 2);
    tcon_next_edge = cycle + 2;
    blank_lines(3, 50);
    tcon_start(1'b1, 1'b0, 50);
    wait_cycles(10);
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after starts under the engine soft reset");
    reg_expect(A_STATUS, 0, "STATUS under the engine soft reset");
    spi_lag_ns = 0.0;
    spi_gap_ns = 50.0;
    reg_write(A_CONTROL, 32'h0);
    spi_lag_ns = 50.0;
    spi_gap_ns = 100.0;
    tcon_next_edge = spi_edge_cycle[56] + SOFT_STOP_CYCLES + 2;
    tcon_start(1'b1, 1'b0, 1200);
    if (last_start_edge() != spi_edge_cycle[56] + SOFT_STOP_CYCLES + 2) fail("frame start after the engine soft reset was late");
    wait_cycles(100);
    reg_expect(A_LINE, 0, "LINE after the engine soft reset");
    tcon_start(1'b0, 1'b1, 1200);
    if (latency_count < 150) fail($sformatf("latency measured on only %0d lines", latency_count));
    note($sformatf("line latency %0d cycles on %0d lines", latency_worst, latency_count));

    // scan mode bypasses the reset synchronizers, so a frame start at edge 1 after rst_n counts
    wait_cycles(FULL_LINE);
    test_mode = 1'b1;
    reset_pulse(40.0);
    tcon_pulse(1'b1, reset_rise_cycle + 1);
    if (last_start_edge() != reset_rise_cycle + 1) fail("bench did not take the frame start at edge 1 in scan mode");
    wait_cycles(LINE_WORDS + 20);
    test_mode = 1'b0;
    reg_expect(A_LINE, 0, "LINE after a frame start at tcon_clk edge 1 after rst_n in scan mode");
    reg_expect(A_STATUS, S_ACTIVE, "STATUS after line 0 in scan mode");
    reset_pulse(40.0);
    note("frame start at the first edge in scan mode passes");
  endtask

  // MAIN
  int watchdog_us = 1000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 1.0) period_ns = 10.0;
    end
    for (int i = 0; i < ACTIVE_LINES; i++) line_pick[i] = 1'b0;
    for (int i = 0; i < CASE_COUNT; i++) begin
      case_loaded[i] = 1'b0;
      case_line_count[i] = 0;
    end
    for (int w = 0; w < TAP_WORDS; w++) begin
      tap_known[w] = 1'b0;
      tap_shadow[w] = 32'h0;
    end
    for (int i = 0; i <= 160; i++) spi_edge_cycle[i] = 0;

    case (test_name)
      "workload": watchdog_us = 6000;
      "spi": watchdog_us = 8000;
      "zone_rules": watchdog_us = 12000;
      "late_field": watchdog_us = 10000;
      "filters_a", "filters_b": watchdog_us = 12000;
      "taps_during_engine": watchdog_us = 12000;
      "resets": watchdog_us = 10000;
      "lines": watchdog_us = 6000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    fork
      forever begin
        #(period_ns / 2.0);
        if (tcon_running || tcon_clk) tcon_clk = ~tcon_clk;
      end
      begin
        #3.0;
        forever begin
          #10.0;
          if (zone_running || zone_clk) zone_clk = ~zone_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
      end
      begin
        note($sformatf("start, tcon_clk period %0.3f ns, seed %0d", period_ns, seed));
        case (test_name)
          "workload": test_workload();
          "spi": test_spi();
          "zone_rules": test_zone_rules();
          "late_field": test_late_field();
          "filters_a": test_filters(0);
          "filters_b": test_filters(1);
          "taps_during_engine": test_taps_during_engine();
          "resets": test_resets();
          "lines": test_lines();
          default: ;
        endcase
        wait_cycles(20);
        note($sformatf("%0d lines exact, worst line latency %0d cycles over %0d lines", lines_checked,
                       latency_worst, latency_count));
        if (!failed) $display("BENCH PASS");
        $finish;
      end
    join_none
  end

endmodule
