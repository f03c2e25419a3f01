// Request and acknowledge toggles between the SPI and core clock domains.
module blr_spi_bridge (
  input  logic        spi_clk,
  input  logic        spi_rst_n,            // rst_n, not the frame reset
  input  logic        address_strobe,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [15:0] spi_address,
  input  logic [31:0] spi_write_data,
  output logic        read_ready,
  output logic [31:0] read_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // HELD REQUEST, SPI DOMAIN
  // Kept out of the frame reset so that a write whose spi_cs_n rises right
  // after the last bit still reaches the core.
  logic request_toggle;
  logic held_write;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      held_write <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else begin
      if (address_strobe) begin
        access_addr <= spi_address;
      end
      if (read_request) begin
        held_write <= 1'b0;
        request_toggle <= ~request_toggle;
      end
      if (write_request) begin
        held_write <= 1'b1;
        access_wdata <= spi_write_data;
        request_toggle <= ~request_toggle;
      end
    end
  end

  assign access_write = held_write;

  // ACKNOWLEDGE, SPI DOMAIN
  logic acknowledge_toggle;
  logic acknowledge_sync;

  blr_sync_bit u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign read_ready = (acknowledge_sync == request_toggle);

  // REQUEST, CORE DOMAIN
  logic request_sync;
  logic request_seen;

  blr_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_req <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_req <= request_sync ^ request_seen;
    end
  end

  // RESPONSE, CORE DOMAIN
  // The read data stays put from the acknowledge until the next request,
  // which is what lets the SPI side sample it without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      read_data <= 32'd0;
    end else if (access_done) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      read_data <= access_rdata;
    end
  end

endmodule
