// Line and frame counters driven by the TCON start pins.
module blr_line_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tcon_line_start,
  input  logic        tcon_frame_start,
  output logic        line_start,
  output logic        frame_start,
  output logic        blank_start,
  output logic [10:0] line_number,
  output logic        line_active
);

  localparam logic [10:0] FIRST_BLANK_LINE = 11'd1080;
  localparam logic [10:0] LAST_LINE        = 11'd2047;

  // INPUT REGISTERS
  // The pins are synchronous to the core clock. The previous-value registers
  // reset low, so a pin that is high when reset ends counts as a rising edge.
  logic line_pin;
  logic frame_pin;
  logic line_pin_prev;
  logic frame_pin_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pin       <= 1'b0;
      frame_pin      <= 1'b0;
      line_pin_prev  <= 1'b0;
      frame_pin_prev <= 1'b0;
    end else begin
      line_pin       <= tcon_line_start;
      frame_pin      <= tcon_frame_start;
      line_pin_prev  <= line_pin;
      frame_pin_prev <= frame_pin;
    end
  end

  // EDGE DETECTION
  logic        line_rise;
  logic        frame_rise;
  logic        begin_line;
  logic [10:0] next_number;

  assign line_rise  = line_pin & ~line_pin_prev;
  assign frame_rise = frame_pin & ~frame_pin_prev;
  assign begin_line = line_rise | frame_rise;

  always_comb begin
    if (frame_rise) begin
      next_number = 11'd0;
    end else if (line_number == LAST_LINE) begin
      next_number = LAST_LINE;
    end else begin
      next_number = line_number + 11'd1;
    end
  end

  // LINE STATE AND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start  <= 1'b0;
      frame_start <= 1'b0;
      blank_start <= 1'b0;
      line_number <= FIRST_BLANK_LINE;
      line_active <= 1'b0;
    end else begin
      line_start  <= begin_line;
      frame_start <= frame_rise;
      blank_start <= line_rise & ~frame_rise & (next_number == FIRST_BLANK_LINE);
      if (begin_line) begin
        line_number <= next_number;
        line_active <= next_number < FIRST_BLANK_LINE;
      end
    end
  end

endmodule
