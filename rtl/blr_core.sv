// Trevally-BLR hardened block with every unit, the ten SRAMs and the clock and reset structure.
module blr_core #(
  parameter int LANES = 8
) (
  input  logic        tcon_clk,
  input  logic        tcon_line_start,
  input  logic        tcon_frame_start,
  output logic        lum_clk,
  output logic        lum_valid,
  output logic [19:0] lum_data,
  input  logic        zone_clk,
  input  logic        zone_valid,
  input  logic [7:0]  zone_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // CLOCKS
  logic zone_port_clk;
  logic spi_clk;

  blr_clock_mux u_zone_clock_mux (
    .clk_func  (zone_clk),
    .clk_test  (tcon_clk),
    .test_mode (test_mode),
    .clk_out   (zone_port_clk)
  );

  blr_clock_mux u_spi_clock_mux (
    .clk_func  (spi_sclk),
    .clk_test  (tcon_clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk)
  );

  // RESETS
  logic zone_reset;
  logic engine_reset;
  logic lum_force_enable;
  logic [9:0] lum_force_value;
  logic engine_hold;
  logic zone_source_n;
  logic engine_source_n;
  logic core_rst_n;
  logic zone_port_rst_n;
  logic zone_core_rst_n;
  logic engine_rst_n;

  // Soft reset bits come from scan flops, so test_mode masks them.
  assign zone_source_n = rst_n & ~(zone_reset & ~test_mode);
  assign engine_hold = engine_reset & ~test_mode;
  assign engine_source_n = rst_n & ~engine_hold;

  blr_reset_sync u_core_reset (
    .clk         (tcon_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  blr_reset_sync u_zone_port_reset (
    .clk         (zone_port_clk),
    .rst_n_async (zone_source_n),
    .test_mode   (test_mode),
    .rst_n_sync  (zone_port_rst_n)
  );

  blr_reset_sync u_zone_core_reset (
    .clk         (tcon_clk),
    .rst_n_async (zone_source_n),
    .test_mode   (test_mode),
    .rst_n_sync  (zone_core_rst_n)
  );

  blr_reset_sync u_engine_reset (
    .clk         (tcon_clk),
    .rst_n_async (engine_source_n),
    .test_mode   (test_mode),
    .rst_n_sync  (engine_rst_n)
  );

  // LINE TIMING
  logic        line_start;
  logic        frame_start;
  logic        blank_start;
  logic [10:0] line_number;
  logic        line_active;

  blr_line_timing u_line_timing (
    .clk              (tcon_clk),
    .rst_n            (engine_rst_n),
    .tcon_line_start  (tcon_line_start),
    .tcon_frame_start (tcon_frame_start),
    .line_start       (line_start),
    .frame_start      (frame_start),
    .blank_start      (blank_start),
    .line_number      (line_number),
    .line_active      (line_active)
  );

  // ZONE PORT
  logic [3:0]  fifo_write_gray;
  logic [3:0]  fifo_read_gray;
  logic [63:0] fifo_bytes;

  blr_zone_rx u_zone_rx (
    .clk        (zone_port_clk),
    .rst_n      (zone_port_rst_n),
    .zone_valid (zone_valid),
    .zone_data  (zone_data),
    .read_gray  (fifo_read_gray),
    .write_gray (fifo_write_gray),
    .fifo_bytes (fifo_bytes)
  );

  logic        engine_start;
  logic        engine_busy;
  logic        field_done;
  logic        zb_wr_en;
  logic [1:0]  zb_wr_bank;
  logic [7:0]  zb_wr_addr;
  logic [31:0] zb_wr_data;
  logic [10:0] level_count;
  logic        first_pair;
  logic        flag_short;
  logic        flag_excess;
  logic        flag_refused;

  blr_zone_writer u_zone_writer (
    .clk          (tcon_clk),
    .rst_n        (zone_core_rst_n),
    .fifo_bytes   (fifo_bytes),
    .write_gray   (fifo_write_gray),
    .read_gray    (fifo_read_gray),
    .frame_start  (frame_start),
    .blank_start  (blank_start),
    .line_active  (line_active),
    .engine_busy  (engine_busy),
    .field_done   (field_done),
    .zb_wr_en     (zb_wr_en),
    .zb_wr_bank   (zb_wr_bank),
    .zb_wr_addr   (zb_wr_addr),
    .zb_wr_data   (zb_wr_data),
    .engine_start (engine_start),
    .level_count  (level_count),
    .first_pair   (first_pair),
    .flag_short   (flag_short),
    .flag_excess  (flag_excess),
    .flag_refused (flag_refused)
  );

  // SPI AND REGISTERS
  logic        spi_address_strobe;
  logic        spi_read_request;
  logic        spi_write_request;
  logic [15:0] spi_address;
  logic [31:0] spi_write_data;
  logic        spi_read_ready;
  logic [31:0] spi_read_data;

  blr_spi_slave u_spi_slave (
    .sclk           (spi_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cs_n           (spi_cs_n),
    .mosi           (spi_mosi),
    .miso           (spi_miso),
    .address_strobe (spi_address_strobe),
    .read_request   (spi_read_request),
    .write_request  (spi_write_request),
    .address        (spi_address),
    .write_data     (spi_write_data),
    .read_ready     (spi_read_ready),
    .read_data      (spi_read_data)
  );

  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  blr_spi_bridge u_spi_bridge (
    .spi_clk        (spi_clk),
    .spi_rst_n      (rst_n),
    .address_strobe (spi_address_strobe),
    .read_request   (spi_read_request),
    .write_request  (spi_write_request),
    .spi_address    (spi_address),
    .spi_write_data (spi_write_data),
    .read_ready     (spi_read_ready),
    .read_data      (spi_read_data),
    .clk            (tcon_clk),
    .rst_n          (core_rst_n),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  logic        tap_req;
  logic        tap_we;
  logic [7:0]  tap_addr;
  logic [31:0] tap_wdata;
  logic        tap_ack;
  logic [31:0] tap_rdata;

  blr_csr u_csr (
    .clk          (tcon_clk),
    .rst_n        (core_rst_n),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .zone_reset   (zone_reset),
    .engine_reset (engine_reset),
    .lum_force_enable (lum_force_enable),
    .lum_force_value  (lum_force_value),
    .engine_busy  (engine_busy),
    .field_done   (field_done),
    .frame_start  (frame_start),
    .line_active  (line_active),
    .line_number  (line_number),
    .level_count  (level_count),
    .first_pair   (first_pair),
    .flag_short   (flag_short),
    .flag_excess  (flag_excess),
    .flag_refused (flag_refused),
    .tap_req      (tap_req),
    .tap_we       (tap_we),
    .tap_addr     (tap_addr),
    .tap_wdata    (tap_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata)
  );

  // FIELD ENGINE
  logic         tap_rd_en;
  logic [7:0]   tap_rd_addr;
  logic [3:0]   zb_rd_en;
  logic [31:0]  zb_rd_addr;
  logic [127:0] zb_rd_data;
  logic [3:0]   ps_en;
  logic [3:0]   ps_we;
  logic [31:0]  ps_addr;
  logic [127:0] ps_wdata;
  logic [127:0] ps_rd_data;
  logic         fb_wr_req;
  logic [9:0]   fb_wr_addr;
  logic [31:0]  fb_wr_data;
  logic         fb_wr_ack;

  blr_field_engine #(
    .LANES (LANES)
  ) u_field_engine (
    .clk          (tcon_clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .engine_start (engine_start),
    .engine_busy  (engine_busy),
    .field_done   (field_done),
    .tap_rd_en    (tap_rd_en),
    .tap_rd_addr  (tap_rd_addr),
    .tap_rd_data  (tap_rdata),
    .zb_rd_en     (zb_rd_en),
    .zb_rd_addr   (zb_rd_addr),
    .zb_rd_data   (zb_rd_data),
    .ps_en        (ps_en),
    .ps_we        (ps_we),
    .ps_addr      (ps_addr),
    .ps_wdata     (ps_wdata),
    .ps_rd_data   (ps_rd_data),
    .fb_wr_req    (fb_wr_req),
    .fb_wr_addr   (fb_wr_addr),
    .fb_wr_data   (fb_wr_data),
    .fb_wr_ack    (fb_wr_ack)
  );

  // UPSAMPLER
  logic               fb_rd_en;
  logic [9:0]         fb_rd_addr;
  logic [31:0]        fb_rd_data;
  logic signed [17:0] first_column;
  logic signed [17:0] second_column;
  logic signed [17:0] column_value;
  logic               column_take;
  logic               pixel_valid;
  logic [19:0]        pixel_pair;

  blr_vinterp u_vinterp (
    .clk           (tcon_clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .frame_start   (frame_start),
    .blank_start   (blank_start),
    .line_number   (line_number),
    .line_active   (line_active),
    .field_done    (field_done),
    .fb_rd_en      (fb_rd_en),
    .fb_rd_addr    (fb_rd_addr),
    .fb_rd_data    (fb_rd_data),
    .first_column  (first_column),
    .second_column (second_column),
    .column_value  (column_value),
    .column_take   (column_take)
  );

  blr_hinterp u_hinterp (
    .clk           (tcon_clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .line_active   (line_active),
    .first_column  (first_column),
    .second_column (second_column),
    .column_value  (column_value),
    .column_take   (column_take),
    .pixel_valid   (pixel_valid),
    .pixel_pair    (pixel_pair)
  );

  blr_lum_out u_lum_out (
    .clk         (tcon_clk),
    .rst_n       (core_rst_n),
    .engine_reset (engine_hold),
    .line_start  (line_start),
    .force_enable (lum_force_enable),
    .force_value (lum_force_value),
    .lum_clk     (lum_clk),
    .lum_valid   (lum_valid),
    .lum_data    (lum_data),
    .pixel_valid (pixel_valid),
    .pixel_pair  (pixel_pair)
  );

  // TAP MEMORY
  // Engine reads come on alternate cycles and always win, so a host access
  // waits at most one cycle.
  logic        tap_mem_en;
  logic        tap_mem_we;
  logic [7:0]  tap_mem_addr;

  assign tap_ack = tap_req & ~tap_rd_en;
  assign tap_mem_en = tap_rd_en | tap_ack;
  assign tap_mem_we = tap_ack & tap_we;
  assign tap_mem_addr = tap_rd_en ? tap_rd_addr : tap_addr;

  blr_sram_256x32 tap_mem (
    .clk   (tcon_clk),
    .en    (tap_mem_en),
    .we    (tap_mem_we),
    .addr  (tap_mem_addr),
    .wdata (tap_wdata),
    .rdata (tap_rdata)
  );

  // FIELD BUFFER
  // Upsampler reads always win, and an engine write waits for a free cycle.
  logic       field_buf_en;
  logic [9:0] field_buf_addr;

  assign fb_wr_ack = fb_wr_req & ~fb_rd_en;
  assign field_buf_en = fb_rd_en | fb_wr_ack;
  assign field_buf_addr = fb_rd_en ? fb_rd_addr : fb_wr_addr;

  blr_sram_1024x32 field_buf (
    .clk   (tcon_clk),
    .en    (field_buf_en),
    .we    (fb_wr_ack),
    .addr  (field_buf_addr),
    .wdata (fb_wr_data),
    .rdata (fb_rd_data)
  );

  // ZONE BANKS
  // Level writes happen only while the engine is idle and engine reads only
  // while it is busy, so the write enable alone selects the port owner.
  logic [3:0] zone_write_select;
  logic [3:0] zone_bank_en;
  logic [7:0] zone_bank_addr [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      zone_write_select[b] = zb_wr_en & (zb_wr_bank == b[1:0]);
      zone_bank_en[b] = zb_rd_en[b] | zone_write_select[b];
      zone_bank_addr[b] = zone_write_select[b] ? zb_wr_addr : zb_rd_addr[8*b +: 8];
    end
  end

  blr_sram_256x32 zone_bank0 (
    .clk   (tcon_clk),
    .en    (zone_bank_en[0]),
    .we    (zone_write_select[0]),
    .addr  (zone_bank_addr[0]),
    .wdata (zb_wr_data),
    .rdata (zb_rd_data[31:0])
  );

  blr_sram_256x32 zone_bank1 (
    .clk   (tcon_clk),
    .en    (zone_bank_en[1]),
    .we    (zone_write_select[1]),
    .addr  (zone_bank_addr[1]),
    .wdata (zb_wr_data),
    .rdata (zb_rd_data[63:32])
  );

  blr_sram_256x32 zone_bank2 (
    .clk   (tcon_clk),
    .en    (zone_bank_en[2]),
    .we    (zone_write_select[2]),
    .addr  (zone_bank_addr[2]),
    .wdata (zb_wr_data),
    .rdata (zb_rd_data[95:64])
  );

  blr_sram_256x32 zone_bank3 (
    .clk   (tcon_clk),
    .en    (zone_bank_en[3]),
    .we    (zone_write_select[3]),
    .addr  (zone_bank_addr[3]),
    .wdata (zb_wr_data),
    .rdata (zb_rd_data[127:96])
  );

  // PARTIAL-SUM BANKS
  blr_sram_256x32 psum_bank0 (
    .clk   (tcon_clk),
    .en    (ps_en[0]),
    .we    (ps_we[0]),
    .addr  (ps_addr[7:0]),
    .wdata (ps_wdata[31:0]),
    .rdata (ps_rd_data[31:0])
  );

  blr_sram_256x32 psum_bank1 (
    .clk   (tcon_clk),
    .en    (ps_en[1]),
    .we    (ps_we[1]),
    .addr  (ps_addr[15:8]),
    .wdata (ps_wdata[63:32]),
    .rdata (ps_rd_data[63:32])
  );

  blr_sram_256x32 psum_bank2 (
    .clk   (tcon_clk),
    .en    (ps_en[2]),
    .we    (ps_we[2]),
    .addr  (ps_addr[23:16]),
    .wdata (ps_wdata[95:64]),
    .rdata (ps_rd_data[95:64])
  );

  blr_sram_256x32 psum_bank3 (
    .clk   (tcon_clk),
    .en    (ps_en[3]),
    .we    (ps_we[3]),
    .addr  (ps_addr[31:24]),
    .wdata (ps_wdata[127:96]),
    .rdata (ps_rd_data[127:96])
  );

endmodule
