// Shift, saturation and the partial-sum and field buffer writes of finished tiles.
module blr_field_writer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // finished tile
  input  logic                  capture,
  input  logic                  capture_field,  // fused pass result, else partial sums
  input  logic [3:0]            tile_row,
  input  logic [4:0]            tile_col,
  input  logic [40*LANES-1:0]   acc,

  // partial-sum banks
  output logic [3:0]            ps_wr_en,
  output logic [31:0]           ps_wr_addr,
  output logic [127:0]          ps_wdata,

  // field buffer
  output logic                  fb_wr_req,
  output logic [9:0]            fb_wr_addr,
  output logic [31:0]           fb_wr_data,
  input  logic                  fb_wr_ack,

  output logic                  tile_release    // last word of a field tile has left its buffer
);

  localparam int ROWS = LANES / 2;

  logic [LANES-1:0][15:0]       result;
  logic [1:0][3:0]              buffer_row;
  logic [1:0][4:0]              buffer_col;
  logic [1:0]                   buffer_valid;
  logic                         write_select;
  logic                         read_select;
  logic [1:0]                   read_word;
  logic                         psum_pending;

  logic [1:0]                   buffer_load;
  logic [1:0]                   buffer_clk;
  logic [32*ROWS-1:0]           read_tile;
  logic                         output_free;
  logic [4:0]                   read_base;
  logic [4:0]                   read_zone_row;
  logic                         read_last;
  logic [ROWS-1:0][5:0]         psum_row;

  // SHIFT AND SATURATE
  // The lanes start from the rounding half, so the shift alone completes rs(a, 12). Field
  // values clip to 0 or 65535, partial sums to -32768 or 32767.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [27:0] shifted;
      logic        negative;
      logic        clip;
      shifted  = acc[40*l+12 +: 28];
      negative = shifted[27];
      if (capture_field) begin
        clip = negative || (|shifted[26:16]);
      end else begin
        clip = !(shifted[27:15] == 13'h0000 || shifted[27:15] == 13'h1fff);
      end
      if (clip) begin
        result[l] = {capture_field ? !negative : negative, {15{!negative}}};
      end else begin
        result[l] = shifted[15:0];
      end
    end
  end

  // TILE BUFFERS
  // Partial sums always use buffer 0, field tiles alternate. Each buffer has its own clock
  // gate in place of a load enable on every bit.
  assign buffer_load[0] = capture && (!capture_field || !write_select);
  assign buffer_load[1] = capture && capture_field && write_select;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    blr_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (buffer_load[k]),
      .scan_en (scan_en),
      .gclk    (buffer_clk[k])
    );

    logic [32*ROWS-1:0] data;

    always_ff @(posedge buffer_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        for (int i = 0; i < ROWS; i++) begin
          data[32*i +: 32] <= {result[2*i+1], result[2*i]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_row   <= '0;
      buffer_col   <= '0;
      buffer_valid <= '0;
      write_select <= 1'b0;
      psum_pending <= 1'b0;
    end else begin
      psum_pending <= capture && !capture_field;
      if (capture && !capture_field) begin
        buffer_row[0] <= tile_row;
        buffer_col[0] <= tile_col;
      end
      if (capture && capture_field) begin
        buffer_row[write_select]   <= tile_row;
        buffer_col[write_select]   <= tile_col;
        buffer_valid[write_select] <= 1'b1;
        write_select               <= !write_select;
      end
      if (output_free && buffer_valid[read_select] && read_last) begin
        buffer_valid[read_select] <= 1'b0;
      end
    end
  end

  // PARTIAL-SUM WRITE
  // Each row goes to bank zone_row mod 4. The bank is matched against constants, because a
  // part-select with a variable index on the left was read differently by Yosys and Verilator.
  for (genvar i = 0; i < ROWS; i++) begin : g_psum_row
    assign psum_row[i] = 6'(ROWS) * 6'(buffer_row[0]) + 6'(i);
  end

  always_comb begin
    ps_wr_en   = '0;
    ps_wr_addr = '0;
    ps_wdata   = '0;
    for (int i = 0; i < ROWS; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (psum_row[i] < 6'd30 && psum_row[i][1:0] == 2'(b)) begin
          ps_wr_en[b]          = psum_pending;
          ps_wr_addr[8*b +: 8] = {psum_row[i][4:2], buffer_col[0]};
          ps_wdata[32*b +: 32] = g_buffer[0].data[32*i +: 32];
        end
      end
    end
  end

  // FIELD BUFFER WRITE
  // Words leave one a cycle while fb_wr_ack is high, and a buffer is released as soon as its
  // last word sits in the output register.
  assign read_tile     = read_select ? g_buffer[1].data : g_buffer[0].data;
  assign output_free   = !fb_wr_req || fb_wr_ack;
  assign read_base     = 5'(6'(ROWS) * 6'(buffer_row[read_select]));
  assign read_zone_row = read_base + 5'(read_word);
  assign read_last     = (32'(read_word) == ROWS - 1) || (read_zone_row == 5'd29);
  assign tile_release  = output_free && buffer_valid[read_select] && read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_wr_req   <= 1'b0;
      fb_wr_addr  <= '0;
      fb_wr_data  <= '0;
      read_select <= 1'b0;
      read_word   <= '0;
    end else if (output_free) begin
      if (buffer_valid[read_select]) begin
        fb_wr_req  <= 1'b1;
        fb_wr_addr <= {read_zone_row, buffer_col[read_select]};
        fb_wr_data <= read_tile[32*read_word +: 32];
        if (read_last) begin
          read_select <= !read_select;
          read_word   <= '0;
        end else begin
          read_word <= read_word + 2'd1;
        end
      end else begin
        fb_wr_req <= 1'b0;
      end
    end
  end

endmodule
