`timescale 1ns / 1ps

module reset_xcheck_tb;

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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  blr_core dut (.*);

  // CLOCKS
  bit running = 1'b0;

  initial begin
    wait (running);
    forever #5 tcon_clk = ~tcon_clk;
  end

  initial begin
    wait (running);
    forever #10 zone_clk = ~zone_clk;
  end

  // OUTPUT PORTS
  localparam int OUTPUTS = 23;

  function automatic logic [OUTPUTS-1:0] port_bits();
    return {spi_miso, lum_clk, lum_valid, lum_data};
  endfunction

  function automatic string port_name(int index);
    if (index < 20) return $sformatf("lum_data[%0d]", index);
    if (index == 20) return "lum_valid";
    if (index == 21) return "lum_clk";
    return "spi_miso";
  endfunction

  // STROBES
  // Every output is strobed 2 ns after rst_n falls, while the clocks are still stopped, and then
  // 1 ns before every edge of tcon_clk.
  bit             checking = 1'b0;
  bit             before_reset_unknown = 1'b0;
  int             strobes = 0;
  int             unknown [OUTPUTS];
  realtime        first_unknown [OUTPUTS];

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task automatic strobe();
    logic [OUTPUTS-1:0] bits;
    bits = port_bits();
    strobes++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(bits[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(tcon_clk) begin
    #4;
    if (checking) strobe();
  end

  // SEQUENCE
  // rst_n falls with every register still unknown and the clocks stopped, so the first strobe sees
  // the asynchronous clear alone. The first clock edge follows 8 ns later, and rst_n rises 40 ns
  // after it fell, between clock edges. Line starts follow, which keep the line number in the blank.
  int cycles = 600;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #1 before_reset_unknown = $isunknown(lum_valid) || $isunknown(lum_data);
    #1 rst_n = 1'b0;
    #2 strobe();
    #1 running = 1'b1;
    checking = 1'b1;
    #37 rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge tcon_clk);
      #2;
      tcon_line_start = (cycle % 100) >= 50 && (cycle % 100) < 53;
    end
    @(posedge tcon_clk);
    #8;
    $display("xcheck before_reset %0d", before_reset_unknown);
    $display("xcheck strobes %0d", strobes);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck port %s %0d %0.1f", port_name(index), unknown[index], first_unknown[index]);
    end
    $display("reset_xcheck_tb: done");
    $finish;
  end

endmodule
