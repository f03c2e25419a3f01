// Zone port capture and the write side of the zone byte FIFO.
module blr_zone_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        zone_valid,
  input  logic [7:0]  zone_data,
  input  logic [3:0]  read_gray,            // core domain
  output logic [3:0]  write_gray,
  output logic [63:0] fifo_bytes
);

  // INPUT REGISTERS
  logic       valid_in;
  logic [7:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      data_in <= 8'd0;
    end else begin
      valid_in <= zone_valid;
      data_in <= zone_data;
    end
  end

  // READ POINTER SYNCHRONIZER
  logic [3:0] read_gray_sync;

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    blr_sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // WRITE POINTER
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic       full;
  logic       push;

  // The core side drains a byte every core cycle, at twice the zone rate, so
  // the FIFO never fills in use. A byte that finds it full is dropped.
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign push = valid_in & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  logic [7:0] storage [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        storage[i] <= 8'd0;
      end
    end else if (push) begin
      storage[write_binary[2:0]] <= data_in;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bytes
    assign fifo_bytes[8*i +: 8] = storage[i];
  end

endmodule
