// Pad ring of Trevally-BLR around the hardened core.
module blr_chip (
  input  wire        tcon_clk,
  input  wire        tcon_line_start,
  input  wire        tcon_frame_start,
  output wire        lum_clk,
  output wire        lum_valid,
  output wire [19:0] lum_data,
  input  wire        zone_clk,
  input  wire        zone_valid,
  input  wire [7:0]  zone_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // CORE SIDE OF THE PADS
  wire        core_tcon_clk;
  wire        core_tcon_line_start;
  wire        core_tcon_frame_start;
  wire        core_lum_clk;
  wire        core_lum_valid;
  wire [19:0] core_lum_data;
  wire        core_zone_clk;
  wire        core_zone_valid;
  wire [7:0]  core_zone_data;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;

  // SOUTH EDGE, WEST TO EAST
  sg13g2_IOPadOut16mA u_pad_lum_data_0 (
    .pad (lum_data[0]),
    .c2p (core_lum_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_1 (
    .pad (lum_data[1]),
    .c2p (core_lum_data[1])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  sg13g2_IOPadOut16mA u_pad_lum_data_2 (
    .pad (lum_data[2]),
    .c2p (core_lum_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_3 (
    .pad (lum_data[3]),
    .c2p (core_lum_data[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  sg13g2_IOPadIn u_pad_tcon_frame_start (
    .pad (tcon_frame_start),
    .p2c (core_tcon_frame_start)
  );

  sg13g2_IOPadIn u_pad_tcon_clk (
    .pad (tcon_clk),
    .p2c (core_tcon_clk)
  );

  sg13g2_IOPadIn u_pad_tcon_line_start (
    .pad (tcon_line_start),
    .p2c (core_tcon_line_start)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  sg13g2_IOPadOut16mA u_pad_lum_clk (
    .pad (lum_clk),
    .c2p (core_lum_clk)
  );

  sg13g2_IOPadOut16mA u_pad_lum_valid (
    .pad (lum_valid),
    .c2p (core_lum_valid)
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_4 (
    .pad (lum_data[4]),
    .c2p (core_lum_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_5 (
    .pad (lum_data[5]),
    .c2p (core_lum_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_6 (
    .pad (lum_data[6]),
    .c2p (core_lum_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_7 (
    .pad (lum_data[7]),
    .c2p (core_lum_data[7])
  );

  // EAST EDGE, SOUTH TO NORTH
  sg13g2_IOPadOut16mA u_pad_lum_data_8 (
    .pad (lum_data[8]),
    .c2p (core_lum_data[8])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  sg13g2_IOPadOut16mA u_pad_lum_data_9 (
    .pad (lum_data[9]),
    .c2p (core_lum_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_10 (
    .pad (lum_data[10]),
    .c2p (core_lum_data[10])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_4 ();

  sg13g2_IOPadOut16mA u_pad_lum_data_11 (
    .pad (lum_data[11]),
    .c2p (core_lum_data[11])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_12 (
    .pad (lum_data[12]),
    .c2p (core_lum_data[12])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_13 (
    .pad (lum_data[13]),
    .c2p (core_lum_data[13])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_4 ();

  sg13g2_IOPadOut16mA u_pad_lum_data_14 (
    .pad (lum_data[14]),
    .c2p (core_lum_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_15 (
    .pad (lum_data[15]),
    .c2p (core_lum_data[15])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_16 (
    .pad (lum_data[16]),
    .c2p (core_lum_data[16])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_5 ();

  sg13g2_IOPadOut16mA u_pad_lum_data_17 (
    .pad (lum_data[17]),
    .c2p (core_lum_data[17])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_18 (
    .pad (lum_data[18]),
    .c2p (core_lum_data[18])
  );

  sg13g2_IOPadOut16mA u_pad_lum_data_19 (
    .pad (lum_data[19]),
    .c2p (core_lum_data[19])
  );

  // NORTH EDGE, WEST TO EAST
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  sg13g2_IOPadIn u_pad_zone_clk (
    .pad (zone_clk),
    .p2c (core_zone_clk)
  );

  sg13g2_IOPadIn u_pad_zone_valid (
    .pad (zone_valid),
    .p2c (core_zone_valid)
  );

  sg13g2_IOPadIn u_pad_zone_data_0 (
    .pad (zone_data[0]),
    .p2c (core_zone_data[0])
  );

  sg13g2_IOPadIn u_pad_zone_data_1 (
    .pad (zone_data[1]),
    .p2c (core_zone_data[1])
  );

  sg13g2_IOPadIn u_pad_zone_data_2 (
    .pad (zone_data[2]),
    .p2c (core_zone_data[2])
  );

  sg13g2_IOPadIn u_pad_zone_data_3 (
    .pad (zone_data[3]),
    .p2c (core_zone_data[3])
  );

  sg13g2_IOPadIn u_pad_zone_data_4 (
    .pad (zone_data[4]),
    .p2c (core_zone_data[4])
  );

  sg13g2_IOPadIn u_pad_zone_data_5 (
    .pad (zone_data[5]),
    .p2c (core_zone_data[5])
  );

  sg13g2_IOPadIn u_pad_zone_data_6 (
    .pad (zone_data[6]),
    .p2c (core_zone_data[6])
  );

  sg13g2_IOPadIn u_pad_zone_data_7 (
    .pad (zone_data[7]),
    .p2c (core_zone_data[7])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // WEST EDGE, SOUTH TO NORTH
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_6 ();

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_6 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  // CORE
  blr_core u_core (
    .tcon_clk         (core_tcon_clk),
    .tcon_line_start  (core_tcon_line_start),
    .tcon_frame_start (core_tcon_frame_start),
    .lum_clk          (core_lum_clk),
    .lum_valid        (core_lum_valid),
    .lum_data         (core_lum_data),
    .zone_clk         (core_zone_clk),
    .zone_valid       (core_zone_valid),
    .zone_data        (core_zone_data),
    .spi_sclk         (core_spi_sclk),
    .spi_cs_n         (core_spi_cs_n),
    .spi_mosi         (core_spi_mosi),
    .spi_miso         (core_spi_miso),
    .rst_n            (core_rst_n),
    .test_mode        (core_test_mode),
    .scan_en          (core_scan_en)
  );

endmodule
