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
`elsif BLR_TB_LANES6
  blr_core #(.LANES(6)) dut (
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

  // Field length at the full port rate, from the engine steps of the lane count
`ifdef BLR_TB_LANES6
  localparam int LANES = 6;
  localparam int FIELD_CYCLES_ABOUT = 37450;
`else
  localparam int LANES = 8;
  localparam int FIELD_CYCLES_ABOUT = 31100;
`endif

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_FIELD_COUNT = 16'h0003;
  localparam logic [15:0] A_FIELD_CYCLES = 16'h0004;
  localparam logic [15:0] A_LEVEL_COUNT = 16'h0005;
  localparam logic [15:0] A_LINE = 16'h0006;
  localparam logic [15:0] A_LUM_FORCE = 16'h0007;
  localparam logic [15:0] A_TAP = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h424C_5202;
  localparam logic [31:0] S_SHORT = 32'h0000_0001;
  localparam logic [31:0] S_EXCESS = 32'h0000_0002;
  localparam logic [31:0] S_REFUSED = 32'h0000_0004;
  localparam logic [31:0] S_LATE = 32'h0000_0008;
  localparam logic [31:0] S_BUSY = 32'h0000_0100;
  localparam logic [31:0] S_ACTIVE = 32'h0000_0200;
  localparam logic [31:0] S_FLAGS = 32'h0000_000F;
  localparam logic [31:0] F_ENABLE = 32'h0000_8000;
  localparam logic [31:0] F_BITS = 32'h0000_83FF;
  localparam int FORCE_SETUP_CYCLES = 3;    // a LUM_FORCE write this far ahead of a start applies from it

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
  real         start_ns [16];

  // FORCED LUMINANCE STATE
  // Each start keeps the LUM_FORCE values that its line may follow, which are the value settled
  // before the window and any write inside it. Every word must match a value that all earlier
  // words of the line matched, so a line that mixes forced and field words fails.
  localparam int CHOICES = 4;
  localparam logic [31:0] LINE_UNSEEN = 32'hFFFF_FFFF;
  localparam logic [31:0] LINE_UNKNOWN = 32'hFFFF_FFFE;   // field words with no expected values
  localparam logic [31:0] LINE_AMBIGUOUS = 32'hFFFF_FFFD;
  logic [31:0] force_settled = 32'h0;
  logic [31:0] force_recent_value [CHOICES];
  real         force_recent_ns [CHOICES];
  int          force_recent_count = 0;
  real         force_write_ns = 0.0;      // 56th rising edge of the last LUM_FORCE write
  logic [31:0] start_choice [16][CHOICES];
  int          start_choices [16] = '{default: 1};
  logic [CHOICES-1:0] start_match [16];
  logic [31:0] line_state [ACTIVE_LINES]; // what each line carried, as the monitor judged it
  int          forced_lines = 0;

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

  // FORCED LUMINANCE MODEL
  function automatic logic [31:0] force_effect(input logic [31:0] value);
    return value[15] ? (value & F_BITS) : 32'h0;
  endfunction

  function automatic void force_settle(input real edge_ns);
    int kept;
    kept = 0;
    for (int i = 0; i < force_recent_count; i++) begin
      if (force_recent_ns[i] <= edge_ns - FORCE_SETUP_CYCLES * period_ns) begin
        force_settled = force_recent_value[i];
      end else begin
        force_recent_value[kept] = force_recent_value[i];
        force_recent_ns[kept] = force_recent_ns[i];
        kept = kept + 1;
      end
    end
    force_recent_count = kept;
  endfunction

  function automatic void force_written(input logic [31:0] value);
    force_settle($realtime);
    if (force_recent_count == CHOICES - 1) fail("bench holds too many LUM_FORCE writes in one window");
    force_recent_value[force_recent_count] = force_effect(value);
    force_recent_ns[force_recent_count] = $realtime;
    force_recent_count = force_recent_count + 1;
    force_write_ns = $realtime;
  endfunction

  function automatic void force_choices(input int slot);
    int count;
    bit listed;
    force_settle($realtime);
    start_choice[slot][0] = force_settled;
    count = 1;
    for (int i = 0; i < force_recent_count; i++) begin
      listed = 1'b0;
      for (int j = 0; j < count; j++) if (start_choice[slot][j] == force_recent_value[i]) listed = 1'b1;
      if (!listed) begin
        start_choice[slot][count] = force_recent_value[i];
        count = count + 1;
      end
    end
    start_choices[slot] = count;
    start_match[slot] = '1;
  endfunction

  always @(negedge rst_n) begin
    force_settled = 32'h0;
    force_recent_count = 0;
  end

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
    start_ns[slot] = $realtime;
    force_choices(slot);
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
    if (expect_word) judge_word(show, word);
  endfunction

  function automatic string choice_word(input int slot, input int index, input int word);
    logic [31:0] choice;
    choice = start_choice[slot][index];
    if (choice[15]) return $sformatf("0x%05h (forced)", {choice[9:0], choice[9:0]});
    if (start_row[slot] < 0) return "a field word";
    return $sformatf("0x%05h (field)", lum_store[start_row[slot] * LINE_WORDS + word]);
  endfunction

  function automatic logic [31:0] line_outcome(input int slot);
    int count;
    logic [31:0] state;
    count = 0;
    state = 32'h0;
    for (int i = 0; i < start_choices[slot]; i++) begin
      if (start_match[slot][i]) begin
        count = count + 1;
        state = start_choice[slot][i];
      end
    end
    if (count > 1) return LINE_AMBIGUOUS;
    if (!state[15] && start_row[slot] < 0) return LINE_UNKNOWN;
    return state;
  endfunction

  function automatic void judge_word(input int slot, input int word);
    logic [CHOICES-1:0] match;
    logic [31:0] choice;
    logic [31:0] state;
    logic [19:0] expected;
    string list;
    match = '0;
    for (int i = 0; i < start_choices[slot]; i++) begin
      choice = start_choice[slot][i];
      if (choice[15]) match[i] = (lum_data === {choice[9:0], choice[9:0]});
      else if (start_row[slot] >= 0) match[i] = (lum_data === lum_store[start_row[slot] * LINE_WORDS + word]);
      else match[i] = 1'b1;
    end
    match = match & start_match[slot];

    if (match == '0) begin
      if (start_choices[slot] == 1 && !start_choice[slot][0][15]) begin
        expected = lum_store[start_row[slot] * LINE_WORDS + word];
        fail($sformatf("%s line %0d word %0d is 0x%05h, expected 0x%05h", case_name[start_case[slot]],
                       start_line[slot], word, lum_data, expected));
      end else begin
        list = "";
        for (int i = 0; i < start_choices[slot]; i++) begin
          if (start_match[slot][i]) begin
            if (list != "") list = {list, " or "};
            list = {list, choice_word(slot, i, word)};
          end
        end
        if (start_choices[slot] > 1) list = {list, " in a line that is wholly forced or wholly field"};
        fail($sformatf("line %0d word %0d is 0x%05h, expected %s", start_line[slot], word, lum_data, list));
      end
      return;
    end
    start_match[slot] = match;

    if (word == LINE_WORDS - 1) begin
      if (start_row[slot] >= 0) lines_checked = lines_checked + 1;
      state = line_outcome(slot);
      line_state[start_line[slot]] = state;
      if (state[15] && state <= F_BITS) forced_lines = forced_lines + 1;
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

  // LUMINANCE EDGES
  // lum_valid and lum_data change once at a rising edge of lum_clk and nowhere else, rst_n aside.
  // In zero-delay simulation an asynchronous clear that an edge sets off lands in the time step
  // of that edge, after the edge's own update, so it shows as a second change at the edge.
  int  lum_changes = 0;
  real lum_first_change_ns = 0.0;
  real lum_last_change_ns = 0.0;
  int  lum_resets_seen = 0;

  always @(lum_valid or lum_data) begin
    if (lum_changes == 0) lum_first_change_ns = $realtime;
    lum_last_change_ns = $realtime;
    lum_changes = lum_changes + 1;
  end

  always @(posedge lum_clk) begin
    real edge_ns;
    edge_ns = $realtime;
    #(period_ns / 4.0);
    if (judging && rst_n && reset_count == lum_resets_seen && lum_changes > 0) begin
      if (lum_first_change_ns != edge_ns || lum_last_change_ns != edge_ns)
        fail($sformatf("lum_valid or lum_data changes at %0.3f ns, away from the rising edge of lum_clk at %0.3f ns",
                       (lum_first_change_ns != edge_ns) ? lum_first_change_ns : lum_last_change_ns, edge_ns));
      else if (lum_changes > 1)
        fail($sformatf("lum_valid or lum_data changes %0d times at the rising edge of lum_clk at %0.3f ns",
                       lum_changes, edge_ns));
    end
    lum_changes = 0;
    lum_resets_seen = reset_count;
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
      if (judging && judge && reset_count == resets_before && (i < data_first || i > data_last) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is 1 before rising edge %0d, outside read data", i));
      if (judging && judge && reset_count != resets_before && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is 1 before rising edge %0d, in the rest of a frame cut by rst_n", i));
      bits[count - i] = spi_miso;
      spi_sclk = 1'b1;
      spi_edge_cycle[i] = cycle;
      if (i == 56 && tx[count - 1 -: 8] == CMD_WRITE && tx[count - 9 -: 16] == A_CONTROL && reset_count == resets_before)
        control_written(tx[count - 25 -: 32], cycle);
      if (i == 56 && tx[count - 1 -: 8] == CMD_WRITE && tx[count - 9 -: 16] == A_LUM_FORCE && reset_count == resets_before)
        force_written(tx[count - 25 -: 32]);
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

  // RST_N CUTTING A FRAME
  // rst_n falls 20 ns after rising edge cut and stays low for its minimum of 40 ns, while the host
  // goes on clocking the rest of the frame with spi_cs_n low. The rest must do nothing and leave
  // spi_miso at 0.
  task automatic spi_cut_frame(input logic [159:0] tx, input int count, input int cut, input int data_first,
                               input int data_last, output logic [159:0] rx);
    real gap_ns;
    gap_ns = spi_gap_ns;
    spi_gap_ns = 50.0;
    fork
      spi_frame(tx, count, rx, data_first, data_last);
      begin
        repeat (cut) @(posedge spi_sclk);
        #20.0;
        rst_n = 1'b0;
        #40.0;
        rst_n = 1'b1;
        reset_rise_cycle = cycle;
        while (!spi_cs_n) begin
          if (spi_miso !== 1'b0) fail($sformatf("spi_miso rises in a frame cut by rst_n after bit %0d", cut));
          @(spi_miso or spi_cs_n);
        end
      end
    join
    spi_gap_ns = gap_ns;
  endtask

  // Each cut frame goes on with a whole transfer that would act if the cut restarted the frame, and
  // the first transfer after it follows at the shortest gap.
  task automatic spi_reset_frames();
    logic [159:0] tx;
    logic [159:0] rx;
    reg_write(A_TAP + 16'hAB, 32'h1111_1111);
    reg_expect(A_TAP + 16'hAB, 32'h1111_1111, "tap word 0xAB before the cut frames");

    // read command cut after its eighth bit, then a write
    tx = '0;
    tx[63:0] = {CMD_READ, CMD_WRITE, A_TAP + 16'hAB, 32'h2222_2222};
    spi_cut_frame(tx, 64, 8, 999, 0, rx);
    reg_expect(A_TAP + 16'hAB, 32'h1111_1111, "first read after a read command cut by rst_n and a write in its frame");
    expect_reset_values("after a frame cut by rst_n");
    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE after a frame cut by rst_n");

    // write cut after its address, then a write
    tx = '0;
    tx[79:0] = {CMD_WRITE, A_TAP + 16'hAB, CMD_WRITE, A_TAP + 16'hAB, 32'h5555_5555};
    spi_cut_frame(tx, 80, 24, 999, 0, rx);
    reg_write(A_TAP + 16'hAC, 32'h6666_6666);
    reg_expect(A_TAP + 16'hAC, 32'h6666_6666, "first write after a write cut by rst_n after its address");
    reg_expect(A_TAP + 16'hAB, 32'h1111_1111, "tap word after a write cut by rst_n after its address and a write");

    // CONTROL write cut in its data, then a LUM_FORCE write
    tx = '0;
    tx[95:0] = {CMD_WRITE, A_CONTROL, 16'h0000, CMD_WRITE, A_LUM_FORCE, F_ENABLE | 32'h3FF};
    spi_cut_frame(tx, 96, 40, 999, 0, rx);
    reg_expect(A_CONTROL, 0, "first read after a CONTROL write cut by rst_n in its data");
    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE written in the rest of a frame cut by rst_n");

    // read cut in its data, then a read of ID
    tx = '0;
    tx[103:0] = {CMD_READ, A_ID, 8'h00, 8'h00, CMD_READ, A_ID, 8'h00, 32'h0};
    spi_cut_frame(tx, 104, 40, 33, 40, rx);
    if (rx[71:64] !== ID_VALUE[31:24])
      fail($sformatf("read of ID returns 0x%02h before rst_n cut it, expected 0x%02h", rx[71:64], ID_VALUE[31:24]));
    reg_expect(A_ID, ID_VALUE, "first read after a read cut by rst_n in its data and a read in its frame");

    // frame cut after its first bit, then a write
    tx = '0;
    tx[56:0] = {1'b0, CMD_WRITE, A_TAP + 16'hAB, 32'h7777_7777};
    spi_cut_frame(tx, 57, 1, 999, 0, rx);
    reg_expect(A_TAP + 16'hAB, 32'h1111_1111, "first read after a frame cut by rst_n after its first bit and a write");
    reg_expect(A_TAP + 16'hAC, 32'h6666_6666, "tap word 0xAC after the cut frames");
    expect_reset_values("after the cut frames");
    note("frames cut by rst_n pass");
  endtask

  task automatic test_spi_reset();
    power_up();
    spi_reset_frames();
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
    logic [15:0] unmapped [20] = '{16'h8007, 16'h0008, 16'h000F, 16'h0010, 16'h0040, 16'h0080, 16'h00FF,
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

    // rst_n cutting a frame that goes on
    spi_reset_frames();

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

  // FORCED LUMINANCE
  function automatic string state_text(input logic [31:0] state);
    if (state == LINE_UNSEEN) return "not seen whole";
    if (state == LINE_UNKNOWN) return "field with no expected words";
    if (state == LINE_AMBIGUOUS) return "both forced and field";
    if (state[15]) return $sformatf("forced to 0x%03h", state[9:0]);
    return "field";
  endfunction

  task automatic expect_line(input int line, input logic [31:0] value, input string what);
    if (line_state[line] !== force_effect(value))
      fail($sformatf("%s: line %0d was %s, expected %s", what, line, state_text(line_state[line]),
                     state_text(force_effect(value))));
  endtask

  function automatic void clear_line_states();
    for (int y = 0; y < ACTIVE_LINES; y++) line_state[y] = LINE_UNSEEN;
  endfunction

  function automatic void pick_lines(input int id);
    for (int y = 0; y < ACTIVE_LINES; y++) line_pick[y] = (case_row[id][y] >= 0);
    check_case = id;
  endfunction

  // The 56th rising edge of spi_sclk comes 50 ns plus 55 periods after spi_cs_n falls.
  task automatic force_write_at(input real edge_ns, input logic [31:0] value);
    real lead_ns;
    lead_ns = edge_ns - 50.0 - 55 * 100.0 - $realtime;
    if (lead_ns < 0.0) fail("LUM_FORCE write set up too late");
    #(lead_ns);
    reg_write(A_LUM_FORCE, value);
    if (force_write_ns < edge_ns - 0.01 || force_write_ns > edge_ns + 0.01)
      fail($sformatf("56th bit of a LUM_FORCE write at %0.3f ns, not at %0.3f ns", force_write_ns, edge_ns));
  endtask

  // A write in the middle of the line that has just started, so the next line is the first it applies to
  task automatic force_mid_line(input logic [31:0] value);
    wait_cycles(100);
    reg_write(A_LUM_FORCE, value);
  endtask

  task automatic force_register();
    logic [31:0] write_value [8] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_8000, 32'h0000_02A5,
                                     32'h7FFF_7D5A, 32'hFFFF_FC00, 32'h0000_7C00, 32'h8000_0001};
    logic [15:0] alias_address [8] = '{16'h000F, 16'h0017, 16'h0027, 16'h0047, 16'h0087, 16'h0207,
                                       16'h1007, 16'h8007};
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE after reset");
    for (int i = 0; i < 8; i++) begin
      reg_write(A_LUM_FORCE, write_value[i]);
      reg_expect(A_LUM_FORCE, write_value[i] & F_BITS, $sformatf("LUM_FORCE written with 0x%08h", write_value[i]));
    end

    // neighbours and aliases
    reg_write(A_TAP + 16'd7, 32'h7777_0007);
    reg_write(A_LUM_FORCE, F_ENABLE | 32'h155);
    for (int i = 0; i < 8; i++) reg_write(alias_address[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) reg_expect(alias_address[i], 0, "address next to LUM_FORCE");
    reg_write(A_LINE, 32'hFFFF_FFFF);
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h155, "LUM_FORCE after writes to other addresses");
    reg_expect(A_TAP + 16'd7, 32'h7777_0007, "tap word 7 after writes to LUM_FORCE");
    expect_reset_values("other registers with LUM_FORCE set");
    reg_write(A_LUM_FORCE, 32'h0);
    note("LUM_FORCE register passes");
  endtask

  // WINDOW OF A LUM_FORCE WRITE AGAINST A LINE START
  // Each step takes four lines of 1,100 cycles from a field line y - 1. ENABLE is written against
  // the start of line y, line y + 1 must be forced, ENABLE is cleared against the start of line
  // y + 2, and line y + 3 must be field. The 56th bit comes offset cycles before the start edge.
  localparam int WINDOW_STEPS = 12;
  localparam int WINDOW_EARLIEST = 7;
  localparam int STEPS_PER_FRAME = 9;
  localparam int FRAME_STARTS = 4 * STEPS_PER_FRAME + 1;

  function automatic int window_first_start(input int step);
    return (step / STEPS_PER_FRAME) * FRAME_STARTS + 4 * (step % STEPS_PER_FRAME);
  endfunction

  task automatic window_step(input int first, input real offset, input logic [9:0] value, output bit enable_early,
                             output bit disable_early);
    int y;
    logic [31:0] state;
    real edge_ns;
    wait (start_total > first);
    y = start_line[first % 16] + 1;
    for (int i = -1; i < 4; i++) line_state[y + i] = LINE_UNSEEN;
    edge_ns = start_ns[first % 16] + EXACT_GAP * period_ns;
    force_write_at(edge_ns - offset * period_ns, F_ENABLE | value);

    wait (start_total > first + 2);
    if (start_edge[(first + 1) % 16] != start_edge[first % 16] + EXACT_GAP) fail("line start of the window moved");
    expect_line(y - 1, 0, "line before the enabling write");
    edge_ns = start_ns[(first + 2) % 16] + EXACT_GAP * period_ns;
    force_write_at(edge_ns - offset * period_ns, {22'h0, ~value});

    wait (start_total > first + 4);
    if (start_edge[(first + 3) % 16] != start_edge[(first + 2) % 16] + EXACT_GAP) fail("line start of the window moved");
    state = line_state[y];
    enable_early = (state == force_effect(F_ENABLE | value));
    if (!enable_early) expect_line(y, 0, "line at the enabling write");
    if (offset >= FORCE_SETUP_CYCLES) expect_line(y, F_ENABLE | value, "line after an early enabling write");
    if (offset < 0.0) expect_line(y, 0, "line at a late enabling write");
    expect_line(y + 1, F_ENABLE | value, "line after the enabling write");
    state = line_state[y + 2];
    disable_early = (state == 32'h0);
    if (!disable_early) expect_line(y + 2, F_ENABLE | value, "line at the disabling write");
    if (offset >= FORCE_SETUP_CYCLES) expect_line(y + 2, 0, "line after an early disabling write");
    if (offset < 0.0) expect_line(y + 2, F_ENABLE | value, "line at a late disabling write");
  endtask

  function automatic string applied_text(input bit early);
    string text;
    text = early ? "that" : "the next";
    return text;
  endfunction

  function automatic string offset_text(input int step, input real phase);
    real offset;
    if (step < 0) return "none";
    offset = WINDOW_EARLIEST - step + phase;
    if (offset < 0.0) return $sformatf("%0.1f cycles after the start", -offset);
    return $sformatf("%0.1f cycles before the start", offset);
  endfunction

  task automatic force_window();
    real phase [2] = '{0.2, 0.7};        // spi_sclk edge ahead of a tcon_clk edge, in cycles
    real offset;
    int base;
    int starts;
    int step;
    int checked_before;
    bit enable_early [2][WINDOW_STEPS];
    bit disable_early [2][WINDOW_STEPS];
    int last_early;
    int first_late;
    string direction;
    pick_lines(WORKLOAD);
    clear_line_states();
    checked_before = lines_checked;
    starts = window_first_start(2 * WINDOW_STEPS - 1) + 5;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    base = start_total;
    fork
      for (int n = 0; n < starts; n++) tcon_start(n % FRAME_STARTS == 0, n % FRAME_STARTS != 0, EXACT_GAP);
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < WINDOW_STEPS; k++) begin
          step = p * WINDOW_STEPS + k;
          offset = WINDOW_EARLIEST - k + phase[p];
          window_step(base + window_first_start(step), offset, 10'(step * 389 + 77), enable_early[p][k],
                      disable_early[p][k]);
          note($sformatf("56th bit %s: enabling write from %s line, disabling write from %s line",
                         offset_text(k, phase[p]), applied_text(enable_early[p][k]), applied_text(disable_early[p][k])));
        end
      end
    join
    wait_cycles(LINE_WORDS + LATENCY + 2);
    if (lines_checked - checked_before != starts)
      fail($sformatf("%0d of %0d lines of the window sweep were checked", lines_checked - checked_before, starts));

    // measured window
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 2; w++) begin
        last_early = -1;
        first_late = -1;
        for (int k = 0; k < WINDOW_STEPS; k++) begin
          if (w == 0 ? enable_early[p][k] : disable_early[p][k]) last_early = k;
          else if (first_late < 0) first_late = k;
        end
        direction = (w == 0) ? "enabling" : "disabling";
        note($sformatf("%s write, spi_sclk %0.1f cycles ahead of tcon_clk: latest from that line %s, earliest from the next line %s",
                       direction, phase[p], offset_text(last_early, phase[p]), offset_text(first_late, phase[p])));
      end
    end
  endtask

  // FORCED LINES
  task automatic force_values();
    logic [9:0] line_value [5] = '{10'h000, 10'h3FF, 10'h2A5, 10'h15A, 10'h001};
    pick_lines(WORKLOAD);
    clear_line_states();
    tcon_start(1'b1, 1'b0, EXACT_GAP);
    for (int i = 0; i < 5; i++) begin
      force_mid_line(F_ENABLE | line_value[i]);
      tcon_start(1'b0, 1'b1, EXACT_GAP);
    end
    force_mid_line(32'h0000_03C3);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    force_mid_line(F_ENABLE | 32'h0AA);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 2);
    expect_line(0, 0, "line with a LUM_FORCE write in its middle");
    for (int i = 0; i < 5; i++) expect_line(i + 1, F_ENABLE | line_value[i], "forced line");
    expect_line(6, 0, "line after ENABLE returned to 0");
    expect_line(7, F_ENABLE | 32'h0AA, "forced line before the engine soft reset");
    note("forced values and mid-line writes pass");
  endtask

  // Engine soft reset after a forced line, with two starts under it that are not taken, then the
  // zone soft reset in a forced line
  task automatic force_soft_resets();
    reg_write(A_CONTROL, 32'h2);
    blank_lines(2, 100);
    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE under the engine soft reset");
    reg_expect(A_LINE, ACTIVE_LINES, "LINE under the engine soft reset");
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE after the engine soft reset");
    clear_line_states();
    tcon_start(1'b1, 1'b0, EXACT_GAP);
    tcon_start(1'b0, 1'b1, EXACT_GAP);

    wait_cycles(100);
    reg_write(A_CONTROL, 32'h1);
    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE under the zone soft reset");
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(100);
    reg_write(A_CONTROL, 32'h0);
    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE after the zone soft reset");
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    force_mid_line(32'h0);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 2);
    for (int y = 0; y < 4; y++) expect_line(y, F_ENABLE | 32'h0AA, "forced line across the soft resets");
    expect_line(4, 0, "first line after the soft resets and ENABLE back to 0");
    expect_line(5, 0, "second line after ENABLE back to 0");
    note("soft resets while forced pass");
  endtask

  // A second field taken in the blank while forced, shown once ENABLE returns to 0
  task automatic force_new_field();
    force_mid_line(F_ENABLE | 32'h3FF);
    blank_lines(ACTIVE_LINES - 5, short_line);
    wait_cycles(RESTART_GUARD);
    send_field(FIELD_B);
    pick_lines(FIELD_B);
    clear_line_states();
    tcon_start(1'b1, 1'b0, EXACT_GAP);
    force_mid_line(F_ENABLE | 32'h155);
    blank_lines(15, short_line);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    force_mid_line(32'h0);
    blank_lines(2, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 2);
    expect_line(0, F_ENABLE | 32'h3FF, "forced line after a field taken while forced");
    expect_line(16, F_ENABLE | 32'h155, "forced line before ENABLE returned to 0");
    expect_line(17, 0, "first line of the new field after ENABLE returned to 0");
    expect_line(18, 0, "second line of the new field after ENABLE returned to 0");
    reg_expect(A_FIELD_COUNT, fields_done, "FIELD_COUNT after a field taken while forced");
    reg_expect(A_STATUS, 0, "STATUS after a field taken while forced", S_FLAGS);
    note("field taken while forced passes");
  endtask

  task automatic force_reset();
    force_mid_line(F_ENABLE | 32'h2A5);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 2);
    expect_line(19, F_ENABLE | 32'h2A5, "forced line before rst_n");
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(300);
    reset_pulse(40.0);
    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE after rst_n");
    expect_reset_values("after rst_n while forced");

    fields_done = 0;
    wait_cycles(RESTART_GUARD);
    send_field(WORKLOAD);
    pick_lines(WORKLOAD);
    clear_line_states();
    tcon_next_edge = cycle + 2;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    tcon_start(1'b1, 1'b0, EXACT_GAP);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 2);
    expect_line(0, 0, "first line after rst_n while forced");
    expect_line(1, 0, "second line after rst_n while forced");
    note("rst_n while forced passes");
  endtask

  task automatic test_force();
    load_case(WORKLOAD);
    load_case(FIELD_B);
    power_up();
    force_register();
    load_taps(WORKLOAD);
    send_field(WORKLOAD);
    tcon_next_edge = cycle + 2;
    force_window();
    force_values();
    force_soft_resets();
    force_new_field();
    force_reset();
    check_case = -1;
    if (forced_lines < 13 + 2 * WINDOW_STEPS)
      fail($sformatf("only %0d forced lines were seen whole", forced_lines));
    note($sformatf("%0d forced lines seen whole", forced_lines));
  endtask

  // ZONE SOFT RESET DURING THE ENGINE RUN
  // FIELD_CYCLES counts from the first level pair that the core takes, which is the third byte
  // of the field through the zone FIFO.
  localparam int PAIR_CYCLES = 4;           // third byte after the first at the full port rate
  localparam int CROSSING_CYCLES = 16;       // zone FIFO and pair assembly, at most

  task automatic test_zone_reset_field();
    int reference;
    int last_byte;
    int pair_edge;
    int reset_edge;
    int done_after;
    int done_by;
    int low;
    int high;
    logic [31:0] value;
    load_case(WORKLOAD);
    load_case(FIELD_B);
    power_up(1'b1);
    load_taps(WORKLOAD);

    // reference field with no soft reset
    wait_cycles(RESTART_GUARD);
    send_field(WORKLOAD);
    reg_read(A_FIELD_CYCLES, value);
    reference = value;
    if (reference < FIELD_CYCLES_ABOUT - FIELD_CYCLES_ABOUT / 100
        || reference > FIELD_CYCLES_ABOUT + FIELD_CYCLES_ABOUT / 100)
      fail($sformatf("FIELD_CYCLES of a field at the full port rate is %0d, not about %0d with %0d lanes", reference,
                     FIELD_CYCLES_ABOUT, LANES));
    run_frame(WORKLOAD, -1, 8, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after the reference field");

    // next field at the full port rate and one byte past it
    wait_cycles(RESTART_GUARD);
    send_levels(FIELD_B, 0, FIELD_BYTES);
    last_byte = zone_last_cycle;
    pair_edge = zone_first_cycle + PAIR_CYCLES;
    send_random_bytes(1);
    wait_until_cycle(last_byte + 780);
    reg_expect(A_STATUS, S_BUSY | S_EXCESS, "STATUS before the zone soft reset", S_BUSY | S_ACTIVE | S_FLAGS);

    // zone soft reset about 2,000 cycles after the last byte
    reg_write(A_CONTROL, 32'h1);
    reset_edge = spi_edge_cycle[56];
    reg_write(A_CONTROL, 32'h0);
    note($sformatf("zone soft reset from %0d to %0d cycles after the last byte", reset_edge - last_byte,
                   spi_edge_cycle[56] - last_byte));
    reg_expect(A_STATUS, S_BUSY | S_EXCESS, "STATUS after the zone soft reset in the engine run",
               S_BUSY | S_ACTIVE | S_FLAGS);
    reg_expect(A_FIELD_COUNT, 1, "FIELD_COUNT after the zone soft reset in the engine run");
    reg_expect(A_FIELD_CYCLES, reference, "FIELD_CYCLES of the last field after the zone soft reset");
    reg_expect(A_LEVEL_COUNT, 0, "LEVEL_COUNT after the zone soft reset");

    // completion between the last busy read and the first idle one
    done_after = last_byte;
    forever begin
      reg_read(A_STATUS, value);
      if ((value & S_BUSY) == 0) begin
        done_by = spi_edge_cycle[24] + ACCESS_CYCLES;
        break;
      end
      done_after = spi_edge_cycle[24];
      if (cycle - zone_first_cycle > FIELD_LIMIT + 20000)
        fail($sformatf("ENGINE_BUSY is still 1 %0d cycles after the first byte", cycle - zone_first_cycle));
    end
    fields_done = 2;
    reg_expect(A_STATUS, S_EXCESS, "STATUS after the field that outlasted the zone soft reset",
               S_BUSY | S_ACTIVE | S_FLAGS);
    reg_expect(A_FIELD_COUNT, 2, "FIELD_COUNT after the field that outlasted the zone soft reset");
    reg_read(A_FIELD_CYCLES, value);
    low = done_after - pair_edge - CROSSING_CYCLES;
    high = done_by - pair_edge;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("FIELD_CYCLES reads %0d after a zone soft reset in the engine run, the bench saw %0d to %0d",
                     value, low, high));
    if (int'(value) < reference - 4 || int'(value) > reference + 4)
      fail($sformatf("FIELD_CYCLES reads %0d after a zone soft reset in the engine run and %0d without", value,
                     reference));
    note($sformatf("FIELD_CYCLES %0d after a zone soft reset in the engine run, %0d without, bench window %0d to %0d",
                   value, reference, low, high));
    reg_write(A_STATUS, S_FLAGS);

    // the field shows in the next frame
    run_frame(FIELD_B, -1, 2, 1'b1);
    reg_expect(A_STATUS, 0, "STATUS after the frame of the field", S_FLAGS);
    reg_expect(A_FIELD_COUNT, 2, "FIELD_COUNT after the frame");
  endtask

  // ENGINE SOFT RESET IN AN ACTIVE LINE
  // Line 0 of the workload is exact, and CONTROL = 2 has its 56th bit near word stop_word. Every
  // word up to the clear is checked, and the clear must come at an edge from 1 to 17 cycles after
  // the 56th bit, since the write takes effect within 16 cycles.
  task automatic engine_stop_in_line(input int stop_word, input real phase_ns);
    int slot;
    int row;
    int first_edge;
    int stop_cycle;
    int clear_edge;
    int edge_56;
    int word;
    check_case = WORKLOAD;
    line_pick[0] = 1'b1;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    tcon_start(1'b1, 1'b0, FULL_LINE);
    slot = (start_total - 1) % 16;
    row = start_row[slot];
    first_edge = start_edge[slot];
    if (start_line[slot] != 0 || row < 0) fail("line 0 ahead of the engine soft reset has no exact words");

    // 56th bit 50 ns plus 55 periods after spi_cs_n falls
    wait_until_cycle(first_edge + LATENCY + stop_word - 555);
    #(phase_ns);
    stop_cycle = 32'h7FFF_FFFF;
    clear_edge = -1;
    fork
      begin
        reg_write(A_CONTROL, 32'h2);
        stop_cycle = spi_edge_cycle[56] + ACCESS_CYCLES + 4;
      end
      while (cycle < stop_cycle) begin
        @(negedge tcon_clk);
        word = cycle - first_edge - LATENCY;
        if (clear_edge >= 0) begin
          if (lum_valid)
            fail($sformatf("lum_valid is high %0d cycles after the engine soft reset cleared it", cycle - clear_edge));
        end else if (!lum_valid) begin
          clear_edge = cycle;
        end else if (word >= LINE_WORDS || lum_data !== lum_store[row * LINE_WORDS + word]) begin
          fail($sformatf("word %0d of line 0 is 0x%05h ahead of the engine soft reset, expected 0x%05h", word,
                         lum_data, lum_store[row * LINE_WORDS + word]));
        end
      end
    join
    edge_56 = spi_edge_cycle[56];
    check_case = -1;
    line_pick[0] = 1'b0;
    if (clear_edge < 0) fail("lum_valid stays high after CONTROL = 2");
    if (clear_edge <= edge_56 || clear_edge > edge_56 + ACCESS_CYCLES + 1)
      fail($sformatf("words end at edge %0d after the 56th bit of CONTROL = 2, not from 1 to %0d",
                     clear_edge - edge_56, ACCESS_CYCLES + 1));
    note($sformatf("engine soft reset: last word %0d of line 0, outputs 0 from edge %0d after the 56th bit",
                   clear_edge - 1 - first_edge - LATENCY, clear_edge - edge_56));

    // starts under the reset give no words
    reg_expect(A_CONTROL, 32'h2, "CONTROL under the engine soft reset");
    blank_lines(2, 100);
    tcon_start(1'b1, 1'b0, 100);
    wait_cycles(50);
    reg_expect(A_LINE, ACTIVE_LINES, "LINE after starts under the engine soft reset");
    reg_expect(A_STATUS, 0, "STATUS under the engine soft reset", S_BUSY | S_ACTIVE);
    reg_write(A_CONTROL, 32'h0);
  endtask

  task automatic test_engine_reset_lum();
    int checked_before;
    load_case(WORKLOAD);
    power_up(1'b1);
    load_taps(WORKLOAD);
    wait_cycles(RESTART_GUARD);
    send_field(WORKLOAD);
    tcon_next_edge = cycle + 2;
    for (int i = 0; i < 4; i++) engine_stop_in_line(600 + 67 * i, 2.5 * i);

    // exact lines after the last release
    check_case = WORKLOAD;
    line_pick[0] = 1'b1;
    line_pick[1] = 1'b1;
    checked_before = lines_checked;
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    tcon_start(1'b1, 1'b0, EXACT_GAP);
    tcon_start(1'b0, 1'b1, EXACT_GAP);
    wait_cycles(LINE_WORDS + LATENCY + 3);
    if (lines_checked != checked_before + 2) fail("lines 0 and 1 after the engine soft resets were not checked");
    check_case = -1;
    line_pick[0] = 1'b0;
    line_pick[1] = 1'b0;
    reg_expect(A_FIELD_COUNT, fields_done, "FIELD_COUNT after the engine soft resets");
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

`ifdef BLR_TB_CHIP
`ifdef BLR_TB_LANES6
    fail("blr_chip has 8 lanes, so BLR_TB_LANES6 is for blr_core alone");
`endif
`endif
    case (test_name)
      "workload": watchdog_us = 6000;
      "spi": watchdog_us = 8000;
      "zone_rules": watchdog_us = 12000;
      "late_field": watchdog_us = 10000;
      "filters_a", "filters_b": watchdog_us = 12000;
      "taps_during_engine": watchdog_us = 12000;
      "resets": watchdog_us = 10000;
      "lines": watchdog_us = 6000;
      "force": watchdog_us = 10000;
      "spi_reset": watchdog_us = 1000;
      "zone_reset_field": watchdog_us = 6000;
      "engine_reset_lum": watchdog_us = 4000;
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
          "force": test_force();
          "spi_reset": test_spi_reset();
          "zone_reset_field": test_zone_reset_field();
          "engine_reset_lum": test_engine_reset_lum();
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
