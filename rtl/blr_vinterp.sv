// Vertical cubic over four field rows, forming column values ahead of the horizontal pass.
module blr_vinterp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_start,
  input  logic               frame_start,
  input  logic               blank_start,
  input  logic [10:0]        line_number,
  input  logic               line_active,
  input  logic               field_done,
  output logic               fb_rd_en,
  output logic [9:0]         fb_rd_addr,
  input  logic [31:0]        fb_rd_data,
  output logic signed [17:0] first_column,
  output logic signed [17:0] second_column,
  output logic signed [17:0] column_value,
  input  logic               column_take
);

  localparam logic [10:0]       LAST_ACTIVE_LINE = 11'd1079;
  localparam logic [5:0]        LINE_ZERO_PHASE  = 6'd18;
  localparam logic signed [5:0] LINE_ZERO_BASE   = -6'sd2;
  localparam logic [4:0]        LAST_PAIR        = 5'd31;
  localparam logic [4:0]        LAST_ROW         = 5'd29;
  localparam int                PRODUCT_ROWS     = 6;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_LINE,
    JOB_NEXT,
    JOB_ZERO
  } job_t;

  // VERTICAL WEIGHTS
  function automatic logic signed [9:0] vertical_weight(input logic [5:0] phase, input logic [1:0] tap);
    logic [39:0] taps;
    case (phase)
      6'd0:   taps = {10'sd0, 10'sd2, 10'sd256, -10'sd2};
      6'd1:   taps = {10'sd0, 10'sd6, 10'sd255, -10'sd5};
      6'd2:   taps = {-10'sd1, 10'sd11, 10'sd254, -10'sd8};
      6'd3:   taps = {-10'sd1, 10'sd17, 10'sd250, -10'sd10};
      6'd4:   taps = {-10'sd2, 10'sd23, 10'sd247, -10'sd12};
      6'd5:   taps = {-10'sd3, 10'sd30, 10'sd243, -10'sd14};
      6'd6:   taps = {-10'sd3, 10'sd38, 10'sd237, -10'sd16};
      6'd7:   taps = {-10'sd4, 10'sd45, 10'sd232, -10'sd17};
      6'd8:   taps = {-10'sd5, 10'sd54, 10'sd225, -10'sd18};
      6'd9:   taps = {-10'sd7, 10'sd62, 10'sd219, -10'sd18};
      6'd10:  taps = {-10'sd8, 10'sd71, 10'sd212, -10'sd19};
      6'd11:  taps = {-10'sd9, 10'sd81, 10'sd203, -10'sd19};
      6'd12:  taps = {-10'sd10, 10'sd90, 10'sd195, -10'sd19};
      6'd13:  taps = {-10'sd11, 10'sd100, 10'sd186, -10'sd19};
      6'd14:  taps = {-10'sd12, 10'sd110, 10'sd176, -10'sd18};
      6'd15:  taps = {-10'sd14, 10'sd119, 10'sd169, -10'sd18};
      6'd16:  taps = {-10'sd15, 10'sd129, 10'sd159, -10'sd17};
      6'd17:  taps = {-10'sd16, 10'sd139, 10'sd149, -10'sd16};
      6'd18:  taps = {-10'sd16, 10'sd149, 10'sd139, -10'sd16};
      6'd19:  taps = {-10'sd17, 10'sd159, 10'sd129, -10'sd15};
      6'd20:  taps = {-10'sd18, 10'sd169, 10'sd119, -10'sd14};
      6'd21:  taps = {-10'sd18, 10'sd176, 10'sd110, -10'sd12};
      6'd22:  taps = {-10'sd19, 10'sd186, 10'sd100, -10'sd11};
      6'd23:  taps = {-10'sd19, 10'sd195, 10'sd90, -10'sd10};
      6'd24:  taps = {-10'sd19, 10'sd203, 10'sd81, -10'sd9};
      6'd25:  taps = {-10'sd19, 10'sd212, 10'sd71, -10'sd8};
      6'd26:  taps = {-10'sd18, 10'sd219, 10'sd62, -10'sd7};
      6'd27:  taps = {-10'sd18, 10'sd225, 10'sd54, -10'sd5};
      6'd28:  taps = {-10'sd17, 10'sd232, 10'sd45, -10'sd4};
      6'd29:  taps = {-10'sd16, 10'sd237, 10'sd38, -10'sd3};
      6'd30:  taps = {-10'sd14, 10'sd243, 10'sd30, -10'sd3};
      6'd31:  taps = {-10'sd12, 10'sd247, 10'sd23, -10'sd2};
      6'd32:  taps = {-10'sd10, 10'sd250, 10'sd17, -10'sd1};
      6'd33:  taps = {-10'sd8, 10'sd254, 10'sd11, -10'sd1};
      6'd34:  taps = {-10'sd5, 10'sd255, 10'sd6, 10'sd0};
      6'd35:  taps = {-10'sd2, 10'sd256, 10'sd2, 10'sd0};
      default: taps = '0;
    endcase
    return taps[10*tap +: 10];
  endfunction

  // BOOTH ROWS
  // One radix-4 digit times an 18-bit operand. The row carries its sign bit
  // inverted, which leaves a constant of -2^18 at the row position, and the
  // negate bit is returned on top for the caller to place.
  function automatic logic [19:0] booth_row(input logic [2:0] digit, input logic [17:0] operand);
    logic        one;
    logic        two;
    logic        negate;
    logic [18:0] magnitude;
    logic [18:0] row;
    one       = digit[0] ^ digit[1];
    two       = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negate    = digit[2];
    magnitude = one ? {operand[17], operand} : (two ? {operand, 1'b0} : 19'd0);
    row       = magnitude ^ {19{negate}};
    return {negate, ~row[18], row[17:0]};
  endfunction

  // CARRY-SAVE REDUCTION
  function automatic logic [51:0] reduce_rows(input logic [PRODUCT_ROWS-1:0][25:0] rows);
    logic [PRODUCT_ROWS-1:0][25:0] work;
    logic [25:0]                   a;
    logic [25:0]                   b;
    logic [25:0]                   c;
    int                            count;
    int                            next;
    work  = rows;
    count = PRODUCT_ROWS;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        a            = work[i];
        b            = work[i+1];
        c            = work[i+2];
        work[next]   = a ^ b ^ c;
        work[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next         = next + 2;
      end
      for (int i = (count / 3) * 3; i < count; i++) begin
        work[next] = work[i];
        next       = next + 1;
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  // LINE POSITION
  // Phase p and first row i0 - 1 of the current line, kept as counters.
  // Reset values match the blank line 1080, which never uses them.
  logic [5:0]        line_phase;
  logic signed [5:0] line_base;
  logic [5:0]        next_phase;
  logic signed [5:0] next_base;
  logic              next_line_active;

  always_comb begin
    next_phase = line_phase + 6'd1;
    next_base  = line_base;
    if (line_phase == 6'd35) begin
      next_phase = 6'd0;
      if (line_base != 6'sd31) begin
        next_base = line_base + 6'sd1;
      end
    end
  end

  assign next_line_active = line_number < LAST_ACTIVE_LINE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_phase <= LINE_ZERO_PHASE;
      line_base  <= 6'sd28;
    end else if (line_start) begin
      if (frame_start) begin
        line_phase <= LINE_ZERO_PHASE;
        line_base  <= LINE_ZERO_BASE;
      end else begin
        line_phase <= next_phase;
        line_base  <= next_base;
      end
    end
  end

  // JOB CONTROL
  // A job forms one pair of column values from one field buffer word in each
  // of four rows. Line pairs 2 to 31 go to the column buffer, pairs 0 and 1
  // of the next line and of line 0 go to the start sets.
  job_t              job;
  logic              issuing;
  logic [2:0]        step;
  logic [4:0]        job_pair;
  logic [5:0]        job_phase;
  logic signed [5:0] job_base;
  logic              line_pending;
  logic [4:0]        line_pair;
  logic              next_pending;
  logic              next_progress;
  logic              zero_pending;
  logic              zero_progress;
  logic              result_ready;
  logic [1:0]        buffer_count;
  logic              move_line;
  logic              move_next;
  logic              move_zero;
  logic              job_done;
  logic              prefetch_abort;
  logic              abort;

  assign move_line = result_ready & (job == JOB_LINE) & (buffer_count == 2'd0);
  assign move_next = result_ready & (job == JOB_NEXT);
  assign move_zero = result_ready & (job == JOB_ZERO);
  assign job_done  = move_line | move_next | move_zero;

  // A new field restarts the start sets, so a prefetch job in flight is dropped
  assign prefetch_abort = field_done & ((job == JOB_NEXT) | (job == JOB_ZERO));
  assign abort          = line_start | prefetch_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job           <= JOB_IDLE;
      issuing       <= 1'b0;
      step          <= 3'd0;
      job_pair      <= 5'd0;
      job_phase     <= LINE_ZERO_PHASE;
      job_base      <= LINE_ZERO_BASE;
      line_pending  <= 1'b0;
      line_pair     <= 5'd2;
      next_pending  <= 1'b0;
      next_progress <= 1'b0;
      zero_pending  <= 1'b1;
      zero_progress <= 1'b0;
    end else begin
      // job start and step counter
      if (abort) begin
        job     <= JOB_IDLE;
        issuing <= 1'b0;
      end else if (job == JOB_IDLE) begin
        step <= 3'd0;
        if (line_pending) begin
          job       <= JOB_LINE;
          issuing   <= 1'b1;
          job_pair  <= line_pair;
          job_phase <= line_phase;
          job_base  <= line_base;
        end else if (next_pending) begin
          job       <= JOB_NEXT;
          issuing   <= 1'b1;
          job_pair  <= {4'd0, next_progress};
          job_phase <= next_phase;
          job_base  <= next_base;
        end else if (zero_pending) begin
          job       <= JOB_ZERO;
          issuing   <= 1'b1;
          job_pair  <= {4'd0, zero_progress};
          job_phase <= LINE_ZERO_PHASE;
          job_base  <= LINE_ZERO_BASE;
        end
      end else begin
        if (issuing) begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            issuing <= 1'b0;
          end
        end
        if (job_done) begin
          job <= JOB_IDLE;
        end
      end

      // line pairs
      if (line_start) begin
        line_pending <= line_active;
        line_pair    <= 5'd2;
      end else if (move_line) begin
        line_pair <= line_pair + 5'd1;
        if (line_pair == LAST_PAIR) begin
          line_pending <= 1'b0;
        end
      end

      // start set of the next line
      if (line_start | field_done) begin
        next_pending  <= next_line_active;
        next_progress <= 1'b0;
      end else if (move_next) begin
        next_progress <= ~next_progress;
        if (next_progress) begin
          next_pending <= 1'b0;
        end
      end

      // start set of line 0
      if (field_done) begin
        zero_pending  <= 1'b1;
        zero_progress <= 1'b0;
      end else if (line_start) begin
        zero_progress <= 1'b0;
      end else if (move_zero) begin
        zero_progress <= ~zero_progress;
        if (zero_progress) begin
          zero_pending <= 1'b0;
        end
      end
    end
  end

  // READ ISSUE
  // Steps run tap by tap, even column then odd column. Rows that clamp onto
  // the row of the previous tap reuse the captured word and skip the read.
  logic [1:0]        step_tap;
  logic              step_odd;
  logic signed [6:0] row_unclamped;
  logic [4:0]        row;
  logic              row_new;
  logic              issue_read;

  assign step_tap = step[2:1];
  assign step_odd = step[0];

  always_comb begin
    row_unclamped = 7'(job_base) + 7'(step_tap);
    if (row_unclamped < 7'sd0) begin
      row = 5'd0;
    end else if (row_unclamped > 7'(LAST_ROW)) begin
      row = LAST_ROW;
    end else begin
      row = row_unclamped[4:0];
    end
    row_new    = (row_unclamped >= 7'sd1) & (row_unclamped <= 7'(LAST_ROW));
    issue_read = issuing & ~step_odd & ((step_tap == 2'd0) | row_new);
  end

  logic       issue_valid;
  logic       issue_odd;
  logic [1:0] issue_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rd_en    <= 1'b0;
      fb_rd_addr  <= 10'd0;
      issue_valid <= 1'b0;
      issue_odd   <= 1'b0;
      issue_tap   <= 2'd0;
    end else begin
      fb_rd_en    <= issue_read & ~abort;
      fb_rd_addr  <= {row, job_pair};
      issue_valid <= issuing & ~abort;
      issue_odd   <= step_odd;
      issue_tap   <= step_tap;
    end
  end

  // READ CAPTURE
  // Read data leaves the SRAM the cycle after fb_rd_en and goes straight into
  // this register, because the access time leaves no room for logic.
  logic        fetch_valid;
  logic        fetch_odd;
  logic [1:0]  fetch_tap;
  logic        read_returning;
  logic        capture_clk;
  logic [31:0] field_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid    <= 1'b0;
      fetch_odd      <= 1'b0;
      fetch_tap      <= 2'd0;
      read_returning <= 1'b0;
    end else begin
      fetch_valid    <= issue_valid & ~abort;
      fetch_odd      <= issue_odd;
      fetch_tap      <= issue_tap;
      read_returning <= fb_rd_en;
    end
  end

  blr_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_returning),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_word <= 32'd0;
    end else begin
      field_word <= fb_rd_data;
    end
  end

  // MULTIPLY
  logic              multiply_valid;
  logic              multiply_odd;
  logic              multiply_first;
  logic              multiply_last;
  logic signed [9:0] weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_odd   <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
      weight         <= 10'sd0;
    end else begin
      multiply_valid <= fetch_valid & ~abort;
      multiply_odd   <= fetch_odd;
      multiply_first <= fetch_tap == 2'd0;
      multiply_last  <= (fetch_tap == 2'd3) & fetch_odd;
      weight         <= vertical_weight(job_phase, fetch_tap);
    end
  end

  logic [15:0]        field_value;
  logic signed [25:0] product_next;
  logic               product_clk;
  logic signed [25:0] product;

  assign field_value = multiply_odd ? field_word[31:16] : field_word[15:0];

  // Radix-4 Booth rows of the weight digits, reduced to two rows and added.
  // Every row carries its sign bit inverted and the constant row makes up for
  // it. The negate bit of each digit sits in the free low bits of the next
  // row, the last one in the constant row.
  always_comb begin
    logic [PRODUCT_ROWS-1:0][25:0] rows;
    logic [51:0]                   pair;
    logic [10:0]                   digits;
    logic [19:0]                   partial;
    logic [25:0]                   constant;
    logic                          carry_in;
    rows     = '0;
    digits   = {weight, 1'b0};
    constant = '0;
    carry_in = 1'b0;
    for (int i = 0; i < 5; i++) begin
      partial  = booth_row(digits[2*i +: 3], {2'b00, field_value});
      rows[i]  = (26'(partial[18:0]) << (2*i)) | (26'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      constant = constant - (26'd1 << (18 + 2*i));
      carry_in = partial[19];
    end
    rows[5]      = constant | (26'(carry_in) << 8);
    pair         = reduce_rows(rows);
    product_next = pair[25:0] + pair[51:26];
  end

  blr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (multiply_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 26'sd0;
    end else begin
      product <= product_next;
    end
  end

  // ACCUMULATE
  // The accumulators start at 128, so the column value is the sum shifted
  // right by 8 with the rounding already in.
  localparam logic signed [25:0] ROUNDING = 26'sd128;

  logic               add_valid;
  logic               add_odd;
  logic               add_first;
  logic               add_last;
  logic               even_clk;
  logic               odd_clk;
  logic signed [25:0] even_sum;
  logic signed [25:0] odd_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid    <= 1'b0;
      add_odd      <= 1'b0;
      add_first    <= 1'b0;
      add_last     <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      add_valid <= multiply_valid & ~abort;
      add_odd   <= multiply_odd;
      add_first <= multiply_first;
      add_last  <= multiply_last;
      if (abort | job_done) begin
        result_ready <= 1'b0;
      end else if (add_valid & add_last) begin
        result_ready <= 1'b1;
      end
    end
  end

  blr_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (add_valid & ~add_odd),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  blr_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (add_valid & add_odd),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  // shared adder for both columns
  logic signed [25:0] sum_next;

  assign sum_next = (add_first ? ROUNDING : (add_odd ? odd_sum : even_sum)) + product;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sum <= 26'sd0;
    end else begin
      even_sum <= sum_next;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sum <= 26'sd0;
    end else begin
      odd_sum <= sum_next;
    end
  end

  logic signed [17:0] even_column;
  logic signed [17:0] odd_column;

  assign even_column = even_sum[25:8];
  assign odd_column  = odd_sum[25:8];

  // START SETS
  // Columns 0 to 3 of the next line and of line 0, each pair of columns on
  // its own gated clock.
  logic        next_low_clk;
  logic        next_high_clk;
  logic        zero_low_clk;
  logic        zero_high_clk;
  logic [35:0] next_low;                  // columns 1 and 0
  logic [35:0] next_high;                 // columns 3 and 2
  logic [35:0] zero_low;
  logic [35:0] zero_high;

  blr_clock_gate u_next_low_gate (
    .clk     (clk),
    .enable  (move_next & ~job_pair[0]),
    .scan_en (scan_en),
    .gclk    (next_low_clk)
  );

  blr_clock_gate u_next_high_gate (
    .clk     (clk),
    .enable  (move_next & job_pair[0]),
    .scan_en (scan_en),
    .gclk    (next_high_clk)
  );

  blr_clock_gate u_zero_low_gate (
    .clk     (clk),
    .enable  (move_zero & ~job_pair[0]),
    .scan_en (scan_en),
    .gclk    (zero_low_clk)
  );

  blr_clock_gate u_zero_high_gate (
    .clk     (clk),
    .enable  (move_zero & job_pair[0]),
    .scan_en (scan_en),
    .gclk    (zero_high_clk)
  );

  always_ff @(posedge next_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_low <= 36'd0;
    end else begin
      next_low <= {odd_column, even_column};
    end
  end

  always_ff @(posedge next_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_high <= 36'd0;
    end else begin
      next_high <= {odd_column, even_column};
    end
  end

  always_ff @(posedge zero_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_low <= 36'd0;
    end else begin
      zero_low <= {odd_column, even_column};
    end
  end

  always_ff @(posedge zero_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_high <= 36'd0;
    end else begin
      zero_high <= {odd_column, even_column};
    end
  end

  // COLUMN BUFFER
  // Line start loads columns 2 and 3 of the chosen set, then every line pair
  // follows once both columns before it are taken.
  logic               start_from_zero;
  logic signed [17:0] buffer_even;
  logic signed [17:0] buffer_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_from_zero <= 1'b0;
      buffer_count    <= 2'd0;
      buffer_even     <= 18'sd0;
      buffer_odd      <= 18'sd0;
    end else begin
      if (line_start) begin
        start_from_zero <= frame_start;
        buffer_count    <= line_active ? 2'd2 : 2'd0;
        buffer_even     <= frame_start ? zero_high[17:0] : next_high[17:0];
        buffer_odd      <= frame_start ? zero_high[35:18] : next_high[35:18];
      end else if (move_line) begin
        buffer_count <= 2'd2;
        buffer_even  <= even_column;
        buffer_odd   <= odd_column;
      end else if (column_take & (buffer_count != 2'd0)) begin
        buffer_count <= buffer_count - 2'd1;
        buffer_even  <= buffer_odd;
      end
    end
  end

  assign column_value  = buffer_even;
  assign first_column  = start_from_zero ? zero_low[17:0] : next_low[17:0];
  assign second_column = start_from_zero ? zero_low[35:18] : next_low[35:18];

endmodule
