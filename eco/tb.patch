--- a/tb/blr_tb.sv
+++ b/tb/blr_tb.sv
@@ -65,9 +65,10 @@
   localparam logic [15:0] A_FIELD_CYCLES = 16'h0004;
   localparam logic [15:0] A_LEVEL_COUNT = 16'h0005;
   localparam logic [15:0] A_LINE = 16'h0006;
+  localparam logic [15:0] A_LUM_FORCE = 16'h0007;
   localparam logic [15:0] A_TAP = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h424C_5201;
+  localparam logic [31:0] ID_VALUE = 32'h424C_5202;
   localparam logic [31:0] S_SHORT = 32'h0000_0001;
   localparam logic [31:0] S_EXCESS = 32'h0000_0002;
   localparam logic [31:0] S_REFUSED = 32'h0000_0004;
@@ -75,6 +76,9 @@
   localparam logic [31:0] S_BUSY = 32'h0000_0100;
   localparam logic [31:0] S_ACTIVE = 32'h0000_0200;
   localparam logic [31:0] S_FLAGS = 32'h0000_000F;
+  localparam logic [31:0] F_ENABLE = 32'h0000_8000;
+  localparam logic [31:0] F_BITS = 32'h0000_83FF;
+  localparam int FORCE_SETUP_CYCLES = 3;    // a LUM_FORCE write this far ahead of a start applies from it
 
   localparam logic [7:0] CMD_WRITE = 8'h02;
   localparam logic [7:0] CMD_READ = 8'h03;
@@ -138,6 +142,26 @@
   int          latency_probe = -1;
   int          latency_worst = 0;
   int          latency_count = 0;
+  real         start_ns [16];
+
+  // FORCED LUMINANCE STATE
+  // Each start keeps the LUM_FORCE values that its line may follow, which are the value settled
+  // before the window and any write inside it. Every word must match a value that all earlier
+  // words of the line matched, so a line that mixes forced and field words fails.
+  localparam int CHOICES = 4;
+  localparam logic [31:0] LINE_UNSEEN = 32'hFFFF_FFFF;
+  localparam logic [31:0] LINE_UNKNOWN = 32'hFFFF_FFFE;   // field words with no expected values
+  localparam logic [31:0] LINE_AMBIGUOUS = 32'hFFFF_FFFD;
+  logic [31:0] force_settled = 32'h0;
+  logic [31:0] force_recent_value [CHOICES];
+  real         force_recent_ns [CHOICES];
+  int          force_recent_count = 0;
+  real         force_write_ns = 0.0;      // 56th rising edge of the last LUM_FORCE write
+  logic [31:0] start_choice [16][CHOICES];
+  int          start_choices [16] = '{default: 1};
+  logic [CHOICES-1:0] start_match [16];
+  logic [31:0] line_state [ACTIVE_LINES]; // what each line carried, as the monitor judged it
+  int          forced_lines = 0;
 
   // DRIVER STATE
   int          tcon_next_edge = 0;
@@ -255,6 +279,58 @@
     note($sformatf("case %s: %0d lines", name, lines));
   endfunction
 
+  // FORCED LUMINANCE MODEL
+  function automatic logic [31:0] force_effect(input logic [31:0] value);
+    return value[15] ? (value & F_BITS) : 32'h0;
+  endfunction
+
+  function automatic void force_settle(input real edge_ns);
+    int kept;
+    kept = 0;
+    for (int i = 0; i < force_recent_count; i++) begin
+      if (force_recent_ns[i] <= edge_ns - FORCE_SETUP_CYCLES * period_ns) begin
+        force_settled = force_recent_value[i];
+      end else begin
+        force_recent_value[kept] = force_recent_value[i];
+        force_recent_ns[kept] = force_recent_ns[i];
+        kept = kept + 1;
+      end
+    end
+    force_recent_count = kept;
+  endfunction
+
+  function automatic void force_written(input logic [31:0] value);
+    force_settle($realtime);
+    if (force_recent_count == CHOICES - 1) fail("bench holds too many LUM_FORCE writes in one window");
+    force_recent_value[force_recent_count] = force_effect(value);
+    force_recent_ns[force_recent_count] = $realtime;
+    force_recent_count = force_recent_count + 1;
+    force_write_ns = $realtime;
+  endfunction
+
+  function automatic void force_choices(input int slot);
+    int count;
+    bit listed;
+    force_settle($realtime);
+    start_choice[slot][0] = force_settled;
+    count = 1;
+    for (int i = 0; i < force_recent_count; i++) begin
+      listed = 1'b0;
+      for (int j = 0; j < count; j++) if (start_choice[slot][j] == force_recent_value[i]) listed = 1'b1;
+      if (!listed) begin
+        start_choice[slot][count] = force_recent_value[i];
+        count = count + 1;
+      end
+    end
+    start_choices[slot] = count;
+    start_match[slot] = '1;
+  endfunction
+
+  always @(negedge rst_n) begin
+    force_settled = 32'h0;
+    force_recent_count = 0;
+  end
+
   // LINE START CAPTURE
   // The bench keeps its own copy of the input register and the line counter, and notes the
   // edge at which each start is taken.
@@ -273,6 +349,8 @@
     start_line[slot] = model_line;
     start_row[slot] = row;
     start_case[slot] = (check_case >= 0) ? check_case : 0;
+    start_ns[slot] = $realtime;
+    force_choices(slot);
     start_total = start_total + 1;
     latency_probe = -1;
   endfunction
@@ -316,7 +394,6 @@
     int word;
     bit pending;
     bit expect_word;
-    logic [19:0] expected;
     c = cycle;
     show = -1;
     pending = 1'b0;
@@ -362,12 +439,73 @@
         fail("lum_valid is high outside the words of a line");
       return;
     end
-    if (expect_word && start_row[show] >= 0) begin
-      expected = lum_store[start_row[show] * LINE_WORDS + word];
-      if (lum_data !== expected)
-        fail($sformatf("%s line %0d word %0d is 0x%05h, expected 0x%05h", case_name[start_case[show]],
-                       start_line[show], word, lum_data, expected));
-      if (word == LINE_WORDS - 1) lines_checked = lines_checked + 1;
+    if (expect_word) judge_word(show, word);
+  endfunction
+
+  function automatic string choice_word(input int slot, input int index, input int word);
+    logic [31:0] choice;
+    choice = start_choice[slot][index];
+    if (choice[15]) return $sformatf("0x%05h (forced)", {choice[9:0], choice[9:0]});
+    if (start_row[slot] < 0) return "a field word";
+    return $sformatf("0x%05h (field)", lum_store[start_row[slot] * LINE_WORDS + word]);
+  endfunction
+
+  function automatic logic [31:0] line_outcome(input int slot);
+    int count;
+    logic [31:0] state;
+    count = 0;
+    state = 32'h0;
+    for (int i = 0; i < start_choices[slot]; i++) begin
+      if (start_match[slot][i]) begin
+        count = count + 1;
+        state = start_choice[slot][i];
+      end
+    end
+    if (count > 1) return LINE_AMBIGUOUS;
+    if (!state[15] && start_row[slot] < 0) return LINE_UNKNOWN;
+    return state;
+  endfunction
+
+  function automatic void judge_word(input int slot, input int word);
+    logic [CHOICES-1:0] match;
+    logic [31:0] choice;
+    logic [31:0] state;
+    logic [19:0] expected;
+    string list;
+    match = '0;
+    for (int i = 0; i < start_choices[slot]; i++) begin
+      choice = start_choice[slot][i];
+      if (choice[15]) match[i] = (lum_data === {choice[9:0], choice[9:0]});
+      else if (start_row[slot] >= 0) match[i] = (lum_data === lum_store[start_row[slot] * LINE_WORDS + word]);
+      else match[i] = 1'b1;
+    end
+    match = match & start_match[slot];
+
+    if (match == '0) begin
+      if (start_choices[slot] == 1 && !start_choice[slot][0][15]) begin
+        expected = lum_store[start_row[slot] * LINE_WORDS + word];
+        fail($sformatf("%s line %0d word %0d is 0x%05h, expected 0x%05h", case_name[start_case[slot]],
+                       start_line[slot], word, lum_data, expected));
+      end else begin
+        list = "";
+        for (int i = 0; i < start_choices[slot]; i++) begin
+          if (start_match[slot][i]) begin
+            if (list != "") list = {list, " or "};
+            list = {list, choice_word(slot, i, word)};
+          end
+        end
+        if (start_choices[slot] > 1) list = {list, " in a line that is wholly forced or wholly field"};
+        fail($sformatf("line %0d word %0d is 0x%05h, expected %s", start_line[slot], word, lum_data, list));
+      end
+      return;
+    end
+    start_match[slot] = match;
+
+    if (word == LINE_WORDS - 1) begin
+      if (start_row[slot] >= 0) lines_checked = lines_checked + 1;
+      state = line_outcome(slot);
+      line_state[start_line[slot]] = state;
+      if (state[15] && state <= F_BITS) forced_lines = forced_lines + 1;
     end
   endfunction
 
@@ -592,6 +730,8 @@
       spi_edge_cycle[i] = cycle;
       if (i == 56 && tx[count - 1 -: 8] == CMD_WRITE && tx[count - 9 -: 16] == A_CONTROL && reset_count == resets_before)
         control_written(tx[count - 25 -: 32], cycle);
+      if (i == 56 && tx[count - 1 -: 8] == CMD_WRITE && tx[count - 9 -: 16] == A_LUM_FORCE && reset_count == resets_before)
+        force_written(tx[count - 25 -: 32]);
       if (i < count) begin
         #50.0 spi_sclk = 1'b0;
         #10.0 spi_mosi = tx[count - 1 - i];
@@ -821,7 +961,7 @@
     logic [7:0] bad_command [14] = '{8'h00, 8'h01, 8'h04, 8'h06, 8'h0A, 8'h0B, 8'h12, 8'h22,
                                      8'h42, 8'h82, 8'h83, 8'h13, 8'hFE, 8'hFF};
     int cut_length [9] = '{1, 8, 9, 23, 24, 25, 40, 54, 55};
-    logic [15:0] unmapped [20] = '{16'h0007, 16'h0008, 16'h000F, 16'h0010, 16'h0040, 16'h0080, 16'h00FF,
+    logic [15:0] unmapped [20] = '{16'h8007, 16'h0008, 16'h000F, 16'h0010, 16'h0040, 16'h0080, 16'h00FF,
                                    16'h0200, 16'h02FF, 16'h0300, 16'h1000, 16'h1001, 16'h1006, 16'h1100,
                                    16'h11FF, 16'h4000, 16'h8000, 16'h8001, 16'h8100, 16'hFFFF};
 
@@ -1736,6 +1876,305 @@
     note("frame start at the first edge in scan mode passes");
   endtask
 
+  // FORCED LUMINANCE
+  function automatic string state_text(input logic [31:0] state);
+    if (state == LINE_UNSEEN) return "not seen whole";
+    if (state == LINE_UNKNOWN) return "field with no expected words";
+    if (state == LINE_AMBIGUOUS) return "both forced and field";
+    if (state[15]) return $sformatf("forced to 0x%03h", state[9:0]);
+    return "field";
+  endfunction
+
+  task automatic expect_line(input int line, input logic [31:0] value, input string what);
+    if (line_state[line] !== force_effect(value))
+      fail($sformatf("%s: line %0d was %s, expected %s", what, line, state_text(line_state[line]),
+                     state_text(force_effect(value))));
+  endtask
+
+  function automatic void clear_line_states();
+    for (int y = 0; y < ACTIVE_LINES; y++) line_state[y] = LINE_UNSEEN;
+  endfunction
+
+  function automatic void pick_lines(input int id);
+    for (int y = 0; y < ACTIVE_LINES; y++) line_pick[y] = (case_row[id][y] >= 0);
+    check_case = id;
+  endfunction
+
+  // The 56th rising edge of spi_sclk comes 50 ns plus 55 periods after spi_cs_n falls.
+  task automatic force_write_at(input real edge_ns, input logic [31:0] value);
+    real lead_ns;
+    lead_ns = edge_ns - 50.0 - 55 * 100.0 - $realtime;
+    if (lead_ns < 0.0) fail("LUM_FORCE write set up too late");
+    #(lead_ns);
+    reg_write(A_LUM_FORCE, value);
+    if (force_write_ns < edge_ns - 0.01 || force_write_ns > edge_ns + 0.01)
+      fail($sformatf("56th bit of a LUM_FORCE write at %0.3f ns, not at %0.3f ns", force_write_ns, edge_ns));
+  endtask
+
+  // A write in the middle of the line that has just started, so the next line is the first it applies to
+  task automatic force_mid_line(input logic [31:0] value);
+    wait_cycles(100);
+    reg_write(A_LUM_FORCE, value);
+  endtask
+
+  task automatic force_register();
+    logic [31:0] write_value [8] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_8000, 32'h0000_02A5,
+                                     32'h7FFF_7D5A, 32'hFFFF_FC00, 32'h0000_7C00, 32'h8000_0001};
+    logic [15:0] alias_address [8] = '{16'h000F, 16'h0017, 16'h0027, 16'h0047, 16'h0087, 16'h0207,
+                                       16'h1007, 16'h8007};
+    reg_expect(A_ID, ID_VALUE, "ID");
+    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE after reset");
+    for (int i = 0; i < 8; i++) begin
+      reg_write(A_LUM_FORCE, write_value[i]);
+      reg_expect(A_LUM_FORCE, write_value[i] & F_BITS, $sformatf("LUM_FORCE written with 0x%08h", write_value[i]));
+    end
+
+    // neighbours and aliases
+    reg_write(A_TAP + 16'd7, 32'h7777_0007);
+    reg_write(A_LUM_FORCE, F_ENABLE | 32'h155);
+    for (int i = 0; i < 8; i++) reg_write(alias_address[i], 32'hFFFF_FFFF);
+    for (int i = 0; i < 8; i++) reg_expect(alias_address[i], 0, "address next to LUM_FORCE");
+    reg_write(A_LINE, 32'hFFFF_FFFF);
+    reg_write(A_CONTROL, 32'h0);
+    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h155, "LUM_FORCE after writes to other addresses");
+    reg_expect(A_TAP + 16'd7, 32'h7777_0007, "tap word 7 after writes to LUM_FORCE");
+    expect_reset_values("other registers with LUM_FORCE set");
+    reg_write(A_LUM_FORCE, 32'h0);
+    note("LUM_FORCE register passes");
+  endtask
+
+  // WINDOW OF A LUM_FORCE WRITE AGAINST A LINE START
+  // Each step takes four lines of 1,100 cycles from a field line y - 1. ENABLE is written against
+  // the start of line y, line y + 1 must be forced, ENABLE is cleared against the start of line
+  // y + 2, and line y + 3 must be field. The 56th bit comes offset cycles before the start edge.
+  localparam int WINDOW_STEPS = 12;
+  localparam int WINDOW_EARLIEST = 7;
+  localparam int STEPS_PER_FRAME = 9;
+  localparam int FRAME_STARTS = 4 * STEPS_PER_FRAME + 1;
+
+  function automatic int window_first_start(input int step);
+    return (step / STEPS_PER_FRAME) * FRAME_STARTS + 4 * (step % STEPS_PER_FRAME);
+  endfunction
+
+  task automatic window_step(input int first, input real offset, input logic [9:0] value, output bit enable_early,
+                             output bit disable_early);
+    int y;
+    logic [31:0] state;
+    real edge_ns;
+    wait (start_total > first);
+    y = start_line[first % 16] + 1;
+    for (int i = -1; i < 4; i++) line_state[y + i] = LINE_UNSEEN;
+    edge_ns = start_ns[first % 16] + EXACT_GAP * period_ns;
+    force_write_at(edge_ns - offset * period_ns, F_ENABLE | value);
+
+    wait (start_total > first + 2);
+    if (start_edge[(first + 1) % 16] != start_edge[first % 16] + EXACT_GAP) fail("line start of the window moved");
+    expect_line(y - 1, 0, "line before the enabling write");
+    edge_ns = start_ns[(first + 2) % 16] + EXACT_GAP * period_ns;
+    force_write_at(edge_ns - offset * period_ns, {22'h0, ~value});
+
+    wait (start_total > first + 4);
+    if (start_edge[(first + 3) % 16] != start_edge[(first + 2) % 16] + EXACT_GAP) fail("line start of the window moved");
+    state = line_state[y];
+    enable_early = (state == force_effect(F_ENABLE | value));
+    if (!enable_early) expect_line(y, 0, "line at the enabling write");
+    if (offset >= FORCE_SETUP_CYCLES) expect_line(y, F_ENABLE | value, "line after an early enabling write");
+    if (offset < 0.0) expect_line(y, 0, "line at a late enabling write");
+    expect_line(y + 1, F_ENABLE | value, "line after the enabling write");
+    state = line_state[y + 2];
+    disable_early = (state == 32'h0);
+    if (!disable_early) expect_line(y + 2, F_ENABLE | value, "line at the disabling write");
+    if (offset >= FORCE_SETUP_CYCLES) expect_line(y + 2, 0, "line after an early disabling write");
+    if (offset < 0.0) expect_line(y + 2, F_ENABLE | value, "line at a late disabling write");
+  endtask
+
+  function automatic string applied_text(input bit early);
+    string text;
+    text = early ? "that" : "the next";
+    return text;
+  endfunction
+
+  function automatic string offset_text(input int step, input real phase);
+    real offset;
+    if (step < 0) return "none";
+    offset = WINDOW_EARLIEST - step + phase;
+    if (offset < 0.0) return $sformatf("%0.1f cycles after the start", -offset);
+    return $sformatf("%0.1f cycles before the start", offset);
+  endfunction
+
+  task automatic force_window();
+    real phase [2] = '{0.2, 0.7};        // spi_sclk edge ahead of a tcon_clk edge, in cycles
+    real offset;
+    int base;
+    int starts;
+    int step;
+    int checked_before;
+    bit enable_early [2][WINDOW_STEPS];
+    bit disable_early [2][WINDOW_STEPS];
+    int last_early;
+    int first_late;
+    string direction;
+    pick_lines(WORKLOAD);
+    clear_line_states();
+    checked_before = lines_checked;
+    starts = window_first_start(2 * WINDOW_STEPS - 1) + 5;
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    base = start_total;
+    fork
+      for (int n = 0; n < starts; n++) tcon_start(n % FRAME_STARTS == 0, n % FRAME_STARTS != 0, EXACT_GAP);
+      for (int p = 0; p < 2; p++) begin
+        for (int k = 0; k < WINDOW_STEPS; k++) begin
+          step = p * WINDOW_STEPS + k;
+          offset = WINDOW_EARLIEST - k + phase[p];
+          window_step(base + window_first_start(step), offset, 10'(step * 389 + 77), enable_early[p][k],
+                      disable_early[p][k]);
+          note($sformatf("56th bit %s: enabling write from %s line, disabling write from %s line",
+                         offset_text(k, phase[p]), applied_text(enable_early[p][k]), applied_text(disable_early[p][k])));
+        end
+      end
+    join
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    if (lines_checked - checked_before != starts)
+      fail($sformatf("%0d of %0d lines of the window sweep were checked", lines_checked - checked_before, starts));
+
+    // measured window
+    for (int p = 0; p < 2; p++) begin
+      for (int w = 0; w < 2; w++) begin
+        last_early = -1;
+        first_late = -1;
+        for (int k = 0; k < WINDOW_STEPS; k++) begin
+          if (w == 0 ? enable_early[p][k] : disable_early[p][k]) last_early = k;
+          else if (first_late < 0) first_late = k;
+        end
+        direction = (w == 0) ? "enabling" : "disabling";
+        note($sformatf("%s write, spi_sclk %0.1f cycles ahead of tcon_clk: latest from that line %s, earliest from the next line %s",
+                       direction, phase[p], offset_text(last_early, phase[p]), offset_text(first_late, phase[p])));
+      end
+    end
+  endtask
+
+  // FORCED LINES
+  task automatic force_values();
+    logic [9:0] line_value [5] = '{10'h000, 10'h3FF, 10'h2A5, 10'h15A, 10'h001};
+    pick_lines(WORKLOAD);
+    clear_line_states();
+    tcon_start(1'b1, 1'b0, EXACT_GAP);
+    for (int i = 0; i < 5; i++) begin
+      force_mid_line(F_ENABLE | line_value[i]);
+      tcon_start(1'b0, 1'b1, EXACT_GAP);
+    end
+    force_mid_line(32'h0000_03C3);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    force_mid_line(F_ENABLE | 32'h0AA);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    expect_line(0, 0, "line with a LUM_FORCE write in its middle");
+    for (int i = 0; i < 5; i++) expect_line(i + 1, F_ENABLE | line_value[i], "forced line");
+    expect_line(6, 0, "line after ENABLE returned to 0");
+    expect_line(7, F_ENABLE | 32'h0AA, "forced line before the engine soft reset");
+    note("forced values and mid-line writes pass");
+  endtask
+
+  // Engine soft reset after a forced line, with two starts under it that are not taken, then the
+  // zone soft reset in a forced line
+  task automatic force_soft_resets();
+    reg_write(A_CONTROL, 32'h2);
+    blank_lines(2, 100);
+    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE under the engine soft reset");
+    reg_expect(A_LINE, ACTIVE_LINES, "LINE under the engine soft reset");
+    reg_write(A_CONTROL, 32'h0);
+    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE after the engine soft reset");
+    clear_line_states();
+    tcon_start(1'b1, 1'b0, EXACT_GAP);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+
+    wait_cycles(100);
+    reg_write(A_CONTROL, 32'h1);
+    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE under the zone soft reset");
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(100);
+    reg_write(A_CONTROL, 32'h0);
+    reg_expect(A_LUM_FORCE, F_ENABLE | 32'h0AA, "LUM_FORCE after the zone soft reset");
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    force_mid_line(32'h0);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    for (int y = 0; y < 4; y++) expect_line(y, F_ENABLE | 32'h0AA, "forced line across the soft resets");
+    expect_line(4, 0, "first line after the soft resets and ENABLE back to 0");
+    expect_line(5, 0, "second line after ENABLE back to 0");
+    note("soft resets while forced pass");
+  endtask
+
+  // A second field taken in the blank while forced, shown once ENABLE returns to 0
+  task automatic force_new_field();
+    force_mid_line(F_ENABLE | 32'h3FF);
+    blank_lines(ACTIVE_LINES - 5, short_line);
+    wait_cycles(RESTART_GUARD);
+    send_field(FIELD_B);
+    pick_lines(FIELD_B);
+    clear_line_states();
+    tcon_start(1'b1, 1'b0, EXACT_GAP);
+    force_mid_line(F_ENABLE | 32'h155);
+    blank_lines(15, short_line);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    force_mid_line(32'h0);
+    blank_lines(2, EXACT_GAP);
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    expect_line(0, F_ENABLE | 32'h3FF, "forced line after a field taken while forced");
+    expect_line(16, F_ENABLE | 32'h155, "forced line before ENABLE returned to 0");
+    expect_line(17, 0, "first line of the new field after ENABLE returned to 0");
+    expect_line(18, 0, "second line of the new field after ENABLE returned to 0");
+    reg_expect(A_FIELD_COUNT, fields_done, "FIELD_COUNT after a field taken while forced");
+    reg_expect(A_STATUS, 0, "STATUS after a field taken while forced", S_FLAGS);
+    note("field taken while forced passes");
+  endtask
+
+  task automatic force_reset();
+    force_mid_line(F_ENABLE | 32'h2A5);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    expect_line(19, F_ENABLE | 32'h2A5, "forced line before rst_n");
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(300);
+    reset_pulse(40.0);
+    reg_expect(A_LUM_FORCE, 0, "LUM_FORCE after rst_n");
+    expect_reset_values("after rst_n while forced");
+
+    fields_done = 0;
+    wait_cycles(RESTART_GUARD);
+    send_field(WORKLOAD);
+    pick_lines(WORKLOAD);
+    clear_line_states();
+    tcon_next_edge = cycle + 2;
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    tcon_start(1'b1, 1'b0, EXACT_GAP);
+    tcon_start(1'b0, 1'b1, EXACT_GAP);
+    wait_cycles(LINE_WORDS + LATENCY + 2);
+    expect_line(0, 0, "first line after rst_n while forced");
+    expect_line(1, 0, "second line after rst_n while forced");
+    note("rst_n while forced passes");
+  endtask
+
+  task automatic test_force();
+    load_case(WORKLOAD);
+    load_case(FIELD_B);
+    power_up();
+    force_register();
+    load_taps(WORKLOAD);
+    send_field(WORKLOAD);
+    tcon_next_edge = cycle + 2;
+    force_window();
+    force_values();
+    force_soft_resets();
+    force_new_field();
+    force_reset();
+    check_case = -1;
+    if (forced_lines < 13 + 2 * WINDOW_STEPS)
+      fail($sformatf("only %0d forced lines were seen whole", forced_lines));
+    note($sformatf("%0d forced lines seen whole", forced_lines));
+  endtask
+
   // MAIN
   int watchdog_us = 1000;
 
@@ -1766,6 +2205,7 @@
       "taps_during_engine": watchdog_us = 12000;
       "resets": watchdog_us = 10000;
       "lines": watchdog_us = 6000;
+      "force": watchdog_us = 10000;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1797,6 +2237,7 @@
           "taps_during_engine": test_taps_during_engine();
           "resets": test_resets();
           "lines": test_lines();
+          "force": test_force();
           default: ;
         endcase
         wait_cycles(20);
