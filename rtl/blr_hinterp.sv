// Horizontal cubic over a four-column window, two pixels a cycle.
module blr_hinterp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_start,
  input  logic               line_active,
  input  logic signed [17:0] first_column,
  input  logic signed [17:0] second_column,
  input  logic signed [17:0] column_value,
  output logic               column_take,
  output logic               pixel_valid,
  output logic [19:0]        pixel_pair
);

  localparam int         WIDTH       = 26;
  localparam int         ROWS        = 16;
  localparam logic [3:0] START_PHASE = 4'd7;
  localparam logic [3:0] LAST_PHASE  = 4'd14;
  localparam logic [3:0] END_PHASE   = 4'd6;     // word 959
  localparam logic [6:0] LAST_SPAN   = 7'd64;
  localparam logic [6:0] LAST_TAKE   = 7'd61;    // brings in column 63

  // PIXEL PAIR WEIGHTS
  // Word t has span s = (t + 7) div 15 and phase m = (t + 7) mod 15, and both
  // pixels use window columns s - 2 to s + 1. The even pixel takes Wh[2m + 1].
  // The odd pixel takes Wh[2m + 2], or (0, Wh[0][0..2]) when m is 14, and is
  // the even sum plus the weight differences. The weights sum to 256, so the
  // sums are taken as 256 C1 plus products with differences to column 1.
  typedef struct packed {
    logic signed [5:0] tap0;
    logic [8:0]        tap2;
    logic signed [5:0] tap3;
    logic signed [2:0] delta0;
    logic [3:0]        delta2;
    logic signed [3:0] delta3;
  } pair_weights_t;

  function automatic pair_weights_t pair_weights(input logic [3:0] phase);
    pair_weights_t weights;
    case (phase)
      4'd0:   weights = {-6'sd6, 9'd8, 6'sd0, -3'sd3, 4'd6, -4'sd1};
      4'd1:   weights = {-6'sd12, 9'd21, -6'sd2, -3'sd2, 4'd8, 4'sd0};
      4'd2:   weights = {-6'sd16, 9'd38, -6'sd4, -3'sd1, 4'd10, -4'sd1};
      4'd3:   weights = {-6'sd18, 9'd58, -6'sd6, -3'sd1, 4'd11, -4'sd1};
      4'd4:   weights = {-6'sd19, 9'd80, -6'sd9, 3'sd0, 4'd11, -4'sd1};
      4'd5:   weights = {-6'sd19, 9'd103, -6'sd12, 3'sd1, 4'd11, -4'sd1};
      4'd6:   weights = {-6'sd17, 9'd126, -6'sd14, 3'sd0, 4'd12, -4'sd1};
      4'd7:   weights = {-6'sd15, 9'd150, -6'sd17, 3'sd1, 4'd11, 4'sd0};
      4'd8:   weights = {-6'sd13, 9'd173, -6'sd18, 3'sd1, 4'd11, -4'sd1};
      4'd9:   weights = {-6'sd10, 9'd194, -6'sd19, 3'sd1, 4'd10, 4'sd0};
      4'd10:  weights = {-6'sd7, 9'd213, -6'sd19, 3'sd1, 4'd9, 4'sd1};
      4'd11:  weights = {-6'sd5, 9'd230, -6'sd17, 3'sd1, 4'd8, 4'sd1};
      4'd12:  weights = {-6'sd2, 9'd243, -6'sd14, 3'sd0, 4'd6, 4'sd2};
      4'd13:  weights = {-6'sd1, 9'd252, -6'sd9, 3'sd1, 4'd2, 4'sd3};
      4'd14:  weights = {6'sd0, 9'd256, -6'sd2, 3'sd0, 4'd0, 4'sd4};
      default: weights = '0;
    endcase
    return weights;
  endfunction

  // BOOTH ROWS
  // One radix-4 digit times an 18-bit operand. The row carries its sign bit
  // inverted, which leaves a constant of -2^18 at the row position, and the
  // negate bit is returned on top for the caller to place.
  function automatic logic [19:0] booth_row(input logic [2:0] digit, input logic signed [17:0] operand);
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
  function automatic logic [2*WIDTH-1:0] reduce_rows(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [WIDTH-1:0]           a;
    logic [WIDTH-1:0]           b;
    logic [WIDTH-1:0]           c;
    int                         count;
    int                         next;
    work  = rows;
    count = ROWS;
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

  // LINE CONTROL
  logic       start_pending;
  logic       running;
  logic [3:0] phase;
  logic [6:0] span;
  logic       last_word;
  logic       load;
  logic       advance;
  logic       shift;
  logic [3:0] phase_next;

  assign last_word   = (span == LAST_SPAN) & (phase == END_PHASE);
  assign load        = start_pending;
  assign advance     = running & ~last_word & ~line_start;
  assign shift       = advance & (phase == LAST_PHASE);
  assign column_take = shift & (span <= LAST_TAKE);

  always_comb begin
    if (load) begin
      phase_next = START_PHASE;
    end else if (phase == LAST_PHASE) begin
      phase_next = 4'd0;
    end else begin
      phase_next = phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      running       <= 1'b0;
      phase         <= START_PHASE;
      span          <= 7'd0;
    end else begin
      start_pending <= line_start & line_active;
      if (load) begin
        running <= 1'b1;
        phase   <= phase_next;
        span    <= 7'd0;
      end else if (advance) begin
        phase <= phase_next;
        if (shift) begin
          span <= span + 7'd1;
        end
      end else begin
        running <= 1'b0;
      end
    end
  end

  // WINDOW
  // Columns 1 to 3 and the differences to column 1, kept on a gated clock that
  // runs only at line start and at span changes. A line starts with window
  // (C0, C0, C0, C1), and columns past 63 repeat column 63.
  logic               window_clk;
  logic signed [17:0] enter0;
  logic signed [17:0] enter1;
  logic signed [17:0] enter2;
  logic signed [17:0] enter3;
  logic signed [17:0] column1;
  logic signed [17:0] column2;
  logic signed [17:0] column3;
  logic signed [17:0] difference0;
  logic signed [17:0] difference2;
  logic signed [17:0] difference3;

  always_comb begin
    if (load) begin
      enter0 = first_column;
      enter1 = first_column;
      enter2 = first_column;
      enter3 = second_column;
    end else begin
      enter0 = column1;
      enter1 = column2;
      enter2 = column3;
      enter3 = column_take ? column_value : column3;
    end
  end

  blr_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (load | shift),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      column1     <= 18'sd0;
      column2     <= 18'sd0;
      column3     <= 18'sd0;
      difference0 <= 18'sd0;
      difference2 <= 18'sd0;
      difference3 <= 18'sd0;
    end else begin
      column1     <= enter1;
      column2     <= enter2;
      column3     <= enter3;
      difference0 <= enter0 - enter1;
      difference2 <= enter2 - enter1;
      difference3 <= enter3 - enter1;
    end
  end

  // WEIGHTS
  logic          weight_clk;
  logic          word_valid;
  pair_weights_t weights;

  blr_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (load | advance),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= '0;
    end else begin
      weights <= pair_weights(phase_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (load | advance) & ~line_start;
    end
  end

  // PRODUCT ROWS
  // The even rows include 8192, so bits 25:14 of a sum are the rounded pixel.
  // Every negate bit goes into free low bits of another row of the sum.
  logic [ROWS-1:0][WIDTH-1:0] even_rows;
  logic [ROWS-1:0][WIDTH-1:0] delta_rows;

  always_comb begin
    logic [WIDTH-1:0] even_constant;
    logic [WIDTH-1:0] delta_constant;
    logic [9:0]       tap0_bits;
    logic [10:0]      tap2_bits;
    logic [9:0]       tap3_bits;
    logic [5:0]       delta0_bits;
    logic [7:0]       delta2_bits;
    logic [5:0]       delta3_bits;
    logic [19:0]      row;
    logic             carry_in;
    int               index;

    even_rows      = '0;
    delta_rows     = '0;
    even_constant  = WIDTH'(8192) - (WIDTH'(1) << 25);
    delta_constant = '0;
    tap0_bits      = {{3{weights.tap0[5]}}, weights.tap0, 1'b0};
    tap2_bits      = {1'b0, weights.tap2, 1'b0};
    tap3_bits      = {{3{weights.tap3[5]}}, weights.tap3, 1'b0};
    delta0_bits    = {{2{weights.delta0[2]}}, weights.delta0, 1'b0};
    delta2_bits    = {3'b000, weights.delta2, 1'b0};
    delta3_bits    = {{1{weights.delta3[3]}}, weights.delta3, 1'b0};

    // even pixel: pivot column, then taps 2, 0 and 3
    even_rows[0] = WIDTH'({~column1[17], column1[16:0]}) << 8;
    index        = 1;
    carry_in     = 1'b0;
    for (int i = 0; i < 5; i++) begin
      row               = booth_row(tap2_bits[2*i +: 3], difference2);
      even_rows[index]  = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      even_constant     = even_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    carry_in = 1'b0;
    for (int i = 0; i < 3; i++) begin
      row               = booth_row(tap0_bits[2*i +: 3], difference0);
      even_rows[index]  = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      even_constant     = even_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    even_rows[0] = even_rows[0] | (WIDTH'(carry_in) << 4);
    carry_in     = 1'b0;
    for (int i = 0; i < 3; i++) begin
      row               = booth_row(tap3_bits[2*i +: 3], difference3);
      even_rows[index]  = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      even_constant     = even_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    even_rows[index] = even_constant | (WIDTH'(carry_in) << 4);

    // odd pixel differences
    index    = 0;
    carry_in = 1'b0;
    for (int i = 0; i < 3; i++) begin
      row               = booth_row(delta2_bits[2*i +: 3], difference2);
      delta_rows[index] = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      delta_constant    = delta_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    carry_in = 1'b0;
    for (int i = 0; i < 2; i++) begin
      row               = booth_row(delta0_bits[2*i +: 3], difference0);
      delta_rows[index] = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      delta_constant    = delta_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    delta_rows[index] = WIDTH'(carry_in) << 2;
    index             = index + 1;
    carry_in          = 1'b0;
    for (int i = 0; i < 2; i++) begin
      row               = booth_row(delta3_bits[2*i +: 3], difference3);
      delta_rows[index] = (WIDTH'(row[18:0]) << (2*i)) | (WIDTH'(carry_in) << (i == 0 ? 0 : 2*i - 2));
      delta_constant    = delta_constant - (WIDTH'(1) << (18 + 2*i));
      carry_in          = row[19];
      index             = index + 1;
    end
    delta_rows[index] = delta_constant | (WIDTH'(carry_in) << 2);
  end

  // CARRY-SAVE STAGE
  logic                   sum_clk;
  logic                   sum_valid;
  logic [2*WIDTH-1:0]     even_pair;
  logic [2*WIDTH-1:0]     delta_pair;

  blr_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pair  <= '0;
      delta_pair <= '0;
    end else begin
      even_pair  <= reduce_rows(even_rows);
      delta_pair <= reduce_rows(delta_rows);
    end
  end

  // ROUNDED SUMS
  logic                    round_clk;
  logic                    round_valid;
  logic [WIDTH-1:0]        even_total;
  logic [11:0]             odd_upper;
  logic signed [11:0]      even_rounded;
  logic signed [11:0]      odd_rounded;

  assign even_total = even_pair[WIDTH-1:0] + even_pair[2*WIDTH-1:WIDTH];
  assign odd_upper  = 12'((even_total + delta_pair[WIDTH-1:0] + delta_pair[2*WIDTH-1:WIDTH]) >> 14);

  blr_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_rounded <= 12'sd0;
      odd_rounded  <= 12'sd0;
    end else begin
      even_rounded <= even_total[WIDTH-1:14];
      odd_rounded  <= odd_upper;
    end
  end

  // CLAMP AND OUTPUT
  function automatic logic [9:0] clamp_pixel(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      return 10'd0;
    end else if (value > 12'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  logic output_clk;
  logic output_valid;

  blr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (round_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_pair <= 20'd0;
    end else begin
      pixel_pair <= {clamp_pixel(odd_rounded), clamp_pixel(even_rounded)};
    end
  end

  // A line start drops the words still in the pipeline, so the line ends at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      round_valid  <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      sum_valid    <= word_valid & ~line_start;
      round_valid  <= sum_valid & ~line_start;
      output_valid <= round_valid & ~line_start;
    end
  end

  assign pixel_valid = output_valid & ~line_start;

endmodule
