`timescale 1ns / 1ps

module scan_shift_tb;

  logic        tcon_clk = 1'b0;
  logic        tcon_line_start = 1'b0;
  logic        tcon_frame_start = 1'b0;
  logic        lum_clk;
  logic        lum_valid;
  logic [19:0] lum_data;
  logic        zone_clk = 1'b0;
  logic        zone_valid = 1'b0;
  logic [7:0]  zone_data = 8'd0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;

  blr_core dut (.*);

  logic [7:0] stimulus [0:65535];
  string      stimulus_file;
  int         cycles;

  // SHIFT
  // One 40 ns cycle: inputs change 10 ns after the rising edge, the clock falls 10 ns
  // later, and the outputs are strobed 10 ns before the next rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +stimulus and +cycles are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      zone_data = stimulus[cycle];
      #10 tcon_clk = 1'b0;
      #10 $display("sample %0d %b %b", cycle, zone_data, lum_data[7:0]);
      #10 tcon_clk = 1'b1;
      #10;
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
