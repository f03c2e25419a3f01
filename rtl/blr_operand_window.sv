// Bank word window and tap buffer that form the registered operands of every lane.
module blr_operand_window #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  data_clk,       // gated with the lane array
  input  logic                  rst_n,
  input  logic                  scan_en,

  // memory read data
  input  logic [127:0]          zb_rd_data,
  input  logic [127:0]          ps_rd_data,
  input  logic [31:0]           tap_rd_data,

  // word window, shift stage
  input  logic                  shift,          // newest zone word becomes the older word

  // word window, select stage
  input  logic                  source_ps,
  input  logic [LANES-1:0]      slot_bank,      // two bits a tile row
  input  logic [1:0]            use_newest,     // by tile column
  input  logic [1:0]            high_half,      // by tile column
  input  logic                  scale,          // residual operand is four times the level

  // tap buffer, select stage
  input  logic                  tap_load,
  input  logic                  tap_load_cache,
  input  logic                  tap_load_index,
  input  logic                  tap_use_cache,
  input  logic                  tap_use_index,
  input  logic                  tap_use_high,

  output logic [16*LANES-1:0]   operand,
  output logic [15:0]           tap
);

  localparam int ROWS = LANES / 2;

  logic [3:0][23:0]     zone_capture;     // levels only, bits 15:12 and 31:28 are zero
  logic [3:0][31:0]     psum_capture;
  logic [31:0]          tap_capture;

  logic [ROWS-1:0][23:0] older_word;
  logic [ROWS-1:0][23:0] zone_newest;
  logic [ROWS-1:0][31:0] newest_word;

  logic [2:0][31:0]     tap_next;             // entry 0, entry 1, cache
  logic [31:0]          tap_word;
  logic [2:0]           tap_write;            // entry 0, entry 1, cache
  logic [2:0]           tap_clk;
  logic                 older_clk;

  // READ DATA CAPTURE
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_capture <= '0;
      psum_capture <= '0;
      tap_capture  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        zone_capture[b] <= {zb_rd_data[32*b+16 +: 12], zb_rd_data[32*b +: 12]};
        psum_capture[b] <= ps_rd_data[32*b +: 32];
      end
      tap_capture <= tap_rd_data;
    end
  end

  // BANK TO ROW CROSSBAR
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [1:0]  bank;
    logic [31:0] older_expanded;

    assign bank           = slot_bank[2*i +: 2];
    assign zone_newest[i] = zone_capture[bank];
    assign older_expanded = {4'd0, older_word[i][23:12], 4'd0, older_word[i][11:0]};

    always_comb begin
      if (source_ps) begin
        newest_word[i] = psum_capture[bank];
      end else begin
        newest_word[i] = {4'd0, zone_newest[i][23:12], 4'd0, zone_newest[i][11:0]};
      end
    end

    // LANE OPERANDS
    for (genvar m = 0; m < 2; m++) begin : g_column
      logic [31:0] word;
      logic [15:0] value;

      assign word  = use_newest[m] ? newest_word[i] : older_expanded;
      assign value = high_half[m] ? word[31:16] : word[15:0];

      always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
          operand[16*(2*i+m) +: 16] <= '0;
        end else begin
          operand[16*(2*i+m) +: 16] <= scale ? {value[13:0], 2'b00} : value;
        end
      end
    end
  end

  // OLDER WORD
  // The shift comes one stage ahead of the select, so the capture register still holds the
  // previous word of the same row and the crossbar setting of the step in the select stage applies.
  blr_clock_gate u_older_clock_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (older_clk)
  );

  always_ff @(posedge older_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_word <= '0;
    end else begin
      older_word <= zone_newest;
    end
  end

  // TAP BUFFER
  // A word is usable in the step that loads it, so the select looks through the load.
  assign tap_write[0] = tap_load && !tap_load_cache && !tap_load_index;
  assign tap_write[1] = tap_load && !tap_load_cache && tap_load_index;
  assign tap_write[2] = tap_load && tap_load_cache;

  for (genvar k = 0; k < 3; k++) begin : g_tap
    logic [31:0] word;

    blr_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (tap_write[k]),
      .scan_en (scan_en),
      .gclk    (tap_clk[k])
    );

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= tap_capture;
      end
    end

    assign tap_next[k] = tap_write[k] ? tap_capture : word;
  end

  always_comb begin
    if (tap_use_cache) begin
      tap_word = tap_next[2];
    end else if (tap_use_index) begin
      tap_word = tap_next[1];
    end else begin
      tap_word = tap_next[0];
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
    end else begin
      tap <= tap_use_high ? tap_word[31:16] : tap_word[15:0];
    end
  end

endmodule
