// SPI mode 0 shift logic, cleared by the chip select between transfers.
module blr_spi_slave (
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        address_strobe,       // 24th bit of a read or write
  output logic        read_request,         // 24th bit of a read
  output logic        write_request,        // 56th bit of a write
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        read_ready,
  input  logic [31:0] read_data             // core domain, stable while read_ready
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  // FRAME RESET
  // Released by spi_cs_n itself without a synchronizer, because spi_sclk only
  // runs inside a transfer. The host leaves half a period before the first edge.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (~cs_n | test_mode);

  // FRAME VALIDITY
  // rst_n can end inside a frame while spi_sclk runs on, and the rest of that
  // frame must do nothing. select_seen is cleared only while spi_cs_n is high
  // and frame_valid only by rst_n, so an edge is valid if it is the first since
  // spi_cs_n was high or follows valid edges with no rst_n between. In a cut
  // frame frame_valid takes its reset value at every edge, so a release of
  // rst_n next to an edge cannot upset it, and the frame registers that it
  // can upset only count bits that nothing acts on.
  logic select_rst_n;
  logic select_seen;
  logic frame_valid;
  logic valid_edge;

  assign select_rst_n = test_mode ? rst_n : ~cs_n;
  assign valid_edge = ~select_seen | frame_valid;

  always_ff @(posedge sclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      select_seen <= 1'b0;
    end else begin
      select_seen <= 1'b1;
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= valid_edge;
    end
  end

  // BIT COUNTER AND RECEIVE SHIFT
  logic [6:0]  bit_count;                   // bits taken, stops at 64
  logic [30:0] receive_shift;
  logic        is_write;
  logic        is_read;

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 7'd0;
      receive_shift <= 31'd0;
    end else begin
      receive_shift <= {receive_shift[29:0], mosi};
      if (!bit_count[6]) begin
        bit_count <= bit_count + 7'd1;
      end
    end
  end

  // COMMAND DECODE
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      is_write <= 1'b0;
      is_read <= 1'b0;
    end else if (bit_count == 7'd7) begin
      is_write <= ({receive_shift[6:0], mosi} == COMMAND_WRITE);
      is_read <= ({receive_shift[6:0], mosi} == COMMAND_READ);
    end
  end

  // REQUESTS
  // The last bit is taken straight from spi_mosi, so the request leaves on
  // the same edge and spi_cs_n may rise right after it.
  assign address = {receive_shift[14:0], mosi};
  assign write_data = {receive_shift[30:0], mosi};
  assign address_strobe = valid_edge & (is_write | is_read) & (bit_count == 7'd23);
  assign read_request = valid_edge & is_read & (bit_count == 7'd23);
  assign write_request = valid_edge & is_write & (bit_count == 7'd55);

  // TRANSMIT SHIFT
  logic [31:0] transmit_shift;
  logic        dummy_byte;
  logic        read_out;

  assign dummy_byte = is_read & (bit_count >= 7'd24) & (bit_count < 7'd32);
  assign read_out = is_read & (bit_count >= 7'd32) & ~bit_count[6];

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      transmit_shift <= 32'd0;
    end else if (dummy_byte && read_ready) begin
      transmit_shift <= read_data;
    end else if (read_out) begin
      transmit_shift <= {transmit_shift[30:0], 1'b0};
    end
  end

  // MISO ON THE FALLING EDGE
  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= valid_edge & read_out & transmit_shift[31];
    end
  end

endmodule
