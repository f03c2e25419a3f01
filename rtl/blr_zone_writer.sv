// Zone FIFO read side, level unpacking and zone bank writes.
module blr_zone_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fifo_bytes,           // zone domain, stable behind the write pointer
  input  logic [3:0]  write_gray,           // zone domain
  output logic [3:0]  read_gray,
  input  logic        frame_start,
  input  logic        blank_start,
  input  logic        line_active,
  input  logic        engine_busy,
  input  logic        field_done,
  output logic        zb_wr_en,
  output logic [1:0]  zb_wr_bank,
  output logic [7:0]  zb_wr_addr,
  output logic [31:0] zb_wr_data,
  output logic        engine_start,
  output logic [10:0] level_count,
  output logic        first_pair,           // first level pair of a field taken
  output logic        flag_short,
  output logic        flag_excess,
  output logic        flag_refused
);

  localparam logic [9:0] PAIRS_PER_FIELD = 10'd960;

  // WRITE POINTER SYNCHRONIZER
  logic [3:0] write_gray_sync;

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    blr_sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // FIFO READ
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       fifo_empty;
  logic       byte_valid;
  logic [7:0] byte_data;

  assign fifo_empty = (read_gray == write_gray_sync);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
    end else begin
      byte_valid <= ~fifo_empty;
      if (!fifo_empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        byte_data <= fifo_bytes[8*read_binary[2:0] +: 8];
      end
    end
  end

  // BYTE CLASSIFICATION
  logic       restart;
  logic [1:0] phase;
  logic [1:0] phase_base;
  logic [9:0] pair_count;
  logic [9:0] pair_base;
  logic       field_complete;
  logic       byte_taken;
  logic       byte_excess;
  logic       byte_refused;
  logic       pair_done;

  // A restart and a byte in the same cycle: the byte opens the new sequence.
  assign restart = frame_start | blank_start;
  assign phase_base = restart ? 2'd0 : phase;
  assign pair_base = restart ? 10'd0 : pair_count;
  assign field_complete = (pair_base == PAIRS_PER_FIELD);

  assign byte_taken = byte_valid & ~line_active & ~field_complete & ~engine_busy;
  assign byte_excess = byte_valid & ~line_active & field_complete;
  assign byte_refused = byte_valid & (line_active | (~field_complete & engine_busy));
  assign pair_done = byte_taken & (phase_base == 2'd2);

  // UNPACKING
  logic [7:0] first_byte;
  logic [7:0] second_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      pair_count <= 10'd0;
      first_byte <= 8'd0;
      second_byte <= 8'd0;
    end else begin
      phase <= phase_base;
      pair_count <= pair_base;
      if (byte_taken) begin
        case (phase_base)
          2'd0: begin
            first_byte <= byte_data;
            phase <= 2'd1;
          end
          2'd1: begin
            second_byte <= byte_data;
            phase <= 2'd2;
          end
          default: begin
            phase <= 2'd0;
            pair_count <= pair_base + 10'd1;
          end
        endcase
      end
    end
  end

  assign level_count = {pair_count, 1'b0};

  // BANK WRITE
  // Row r = pair div 32 goes to bank r mod 4 at word (r div 4) * 32 + pair mod 32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zb_wr_en <= 1'b0;
      zb_wr_bank <= 2'd0;
      zb_wr_addr <= 8'd0;
      zb_wr_data <= 32'd0;
    end else begin
      zb_wr_en <= pair_done;
      if (pair_done) begin
        zb_wr_bank <= pair_base[6:5];
        zb_wr_addr <= {pair_base[9:7], pair_base[4:0]};
        zb_wr_data <= {4'd0, second_byte[3:0], byte_data, 4'd0, first_byte, second_byte[7:4]};
      end
    end
  end

  // ENGINE START
  logic last_pair_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair_written <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      last_pair_written <= pair_done & (pair_base == PAIRS_PER_FIELD - 10'd1);
      engine_start <= last_pair_written;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_short <= 1'b0;
      flag_excess <= 1'b0;
      flag_refused <= 1'b0;
    end else begin
      flag_short <= restart & (pair_count != 10'd0) & (pair_count != PAIRS_PER_FIELD);
      flag_excess <= byte_excess;
      flag_refused <= byte_refused;
    end
  end

  // FIELD START
  // The field timer lives in the registers, under rst_n alone, so that a zone
  // soft reset during the engine run leaves its measurement.
  assign first_pair = pair_done & (pair_base == 10'd0);

endmodule
