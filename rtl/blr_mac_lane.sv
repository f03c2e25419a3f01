// One multiply-accumulate lane, 16 x 16 signed in two stages, 40-bit accumulator.
module blr_mac_lane #(
  parameter logic [39:0] START_VALUE = 40'd2048 // rounding half of rs(a, 12)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] operand,      // registered by the operand window
  input  logic [15:0] tap,          // registered by the operand window
  input  logic        first,        // first step of a tile, aligned with the operands
  output logic [39:0] acc
);

  // Radix-4 Booth rows are kept unsigned by inverting each row's sign bit and adding
  // SIGN_CORRECTION = -(2^16 * sum of 4^i) mod 2^40, so no row needs sign extension.
  localparam logic [39:0] SIGN_CORRECTION = 40'hff_aaab_0000;

  logic [7:0]        digit_one;
  logic [7:0]        digit_two;
  logic [7:0]        digit_negative;
  logic [8:0][39:0]  term;
  logic [39:0]       level1_sum [3];
  logic [39:0]       level1_carry [3];
  logic [39:0]       level2_sum [2];
  logic [39:0]       level2_carry [2];
  logic [39:0]       level3_sum;
  logic [39:0]       level3_carry;
  logic [39:0]       product_sum_next;
  logic [39:0]       product_carry_next;
  logic [39:0]       product_sum;
  logic [39:0]       product_carry;
  logic              acc_first;
  logic [39:0]       acc_base;
  logic [39:0]       acc_sum;
  logic [39:0]       acc_carry;

  function automatic logic [79:0] carry_save(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = a ^ b ^ c;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return {carry, sum};
  endfunction

  // BOOTH RECODING OF THE TAP
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] triple;
      triple[2] = tap[2*i+1];
      triple[1] = tap[2*i];
      triple[0] = (i == 0) ? 1'b0 : tap[(i == 0) ? 0 : 2*i-1];
      digit_one[i]      = triple[1] ^ triple[0];
      digit_two[i]      = (triple == 3'b011) || (triple == 3'b100);
      digit_negative[i] = triple[2];
    end
  end

  // PARTIAL PRODUCT ROWS
  always_comb begin
    term[8] = SIGN_CORRECTION;
    for (int i = 0; i < 8; i++) begin
      logic [16:0] magnitude;
      logic [16:0] row;
      if (digit_one[i]) begin
        magnitude = {operand[15], operand};
      end else if (digit_two[i]) begin
        magnitude = {operand, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = digit_negative[i] ? ~magnitude : magnitude;
      term[i] = 40'({!row[16], row[15:0]}) << (2 * i);
      term[8][2*i] = digit_negative[i];
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {level1_carry[g], level1_sum[g]} = carry_save(term[3*g], term[3*g+1], term[3*g+2]);
    end
    {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);
    {level3_carry, level3_sum}       = carry_save(level2_sum[0], level2_carry[0], level2_sum[1]);
    {product_carry_next, product_sum_next} = carry_save(level3_sum, level3_carry, level2_carry[1]);
  end

  // MULTIPLY STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
      acc_first     <= 1'b0;
    end else begin
      product_sum   <= product_sum_next;
      product_carry <= product_carry_next;
      acc_first     <= first;
    end
  end

  // ACCUMULATE STAGE
  // Sums are taken modulo 2^40, which is exact because every product and total fits. The
  // accumulator runs on in the idle steps between tiles, since the first step of a tile
  // restarts it.
  assign acc_base = acc_first ? START_VALUE : acc;
  assign {acc_carry, acc_sum} = carry_save(acc_base, product_sum, product_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_sum + acc_carry;
    end
  end

endmodule
