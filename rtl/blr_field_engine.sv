// Pass and tile sequencer of the filter passes, with the lane array, window and writer.
module blr_field_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         engine_start,
  output logic         engine_busy,
  output logic         field_done,
  output logic         tap_rd_en,
  output logic [7:0]   tap_rd_addr,
  input  logic [31:0]  tap_rd_data,
  output logic [3:0]   zb_rd_en,
  output logic [31:0]  zb_rd_addr,
  input  logic [127:0] zb_rd_data,
  output logic [3:0]   ps_en,
  output logic [3:0]   ps_we,
  output logic [31:0]  ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rd_data,
  output logic         fb_wr_req,
  output logic [9:0]   fb_wr_addr,
  output logic [31:0]  fb_wr_data,
  input  logic         fb_wr_ack
);

  localparam int ROWS             = LANES / 2;
  localparam int TILE_ROWS        = (30 + ROWS - 1) / ROWS;
  localparam int HORIZONTAL_STEPS = 25;
  localparam int FUSED_STEPS      = 74;
  localparam int VERTICAL_STEPS   = 25;
  localparam int HORIZONTAL_LEAD  = 2;   // cache tap read ahead of the first tile

  // The partial-sum write of the last horizontal tile comes seven cycles after its last
  // step, so the fused pass waits six cycles and its first bank read follows that write.
  localparam int FUSED_LEAD       = 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LEAD,
    STATE_HORIZONTAL,
    STATE_FUSED,
    STATE_DRAIN
  } state_t;

  typedef struct packed {
    logic                 source_ps;
    logic [LANES-1:0]     slot_bank;
    logic [1:0]           use_newest;
    logic [1:0]           high_half;
    logic                 scale;
    logic                 tap_load;
    logic                 tap_load_cache;
    logic                 tap_load_index;
    logic                 tap_use_cache;
    logic                 tap_use_index;
    logic                 tap_use_high;
    logic                 lane_valid;
    logic                 lane_first;
    logic                 lane_last;
  } step_control_t;

  // SEQUENCER STATE
  state_t      state;
  logic        fused_pass;
  logic [3:0]  lead_count;
  logic [3:0]  tile_row;
  logic [4:0]  tile_col;
  logic [6:0]  step;
  logic [2:0]  residual_col;   // position in the dx order of one tap row
  logic [2:0]  residual_row;   // dy + 3
  logic [4:0]  older_tag;
  logic [4:0]  newest_tag;
  logic        older_valid;
  logic        newest_valid;
  logic [1:0]  tiles_in_flight;
  logic [3:0]  done_row;
  logic [4:0]  done_col;
  logic        done_field;

  // STEP DECODE
  logic                    horizontal;
  logic                    fused;
  logic                    vertical;
  logic                    residual;
  logic                    stall;
  logic                    issue;
  logic                    tile_last;
  logic                    last_tile;
  logic                    row_start;
  logic signed [7:0]       row_offset;
  logic signed [7:0]       col_offset;
  logic signed [7:0]       dx;
  logic [5*ROWS-1:0]       slot_row;
  logic [LANES-1:0]        slot_bank;
  logic [1:0]              use_newest;
  logic [1:0]              high_half;
  logic [5:0]              column [2];
  logic [4:0]              column_word [2];
  logic                    older_live;
  logic                    newest_live;
  logic [1:0]              word_hit;
  logic                    need_read;
  logic [4:0]              read_word;
  logic                    keep_newest;
  logic [4:0]              next_older_tag;
  logic [4:0]              next_newest_tag;
  logic                    next_older_valid;
  logic                    next_newest_valid;
  logic [5:0]              tap_read_number;
  logic [5:0]              tap_use_number;
  logic [6:0]              residual_tap;
  logic [7:0]              region_base;
  logic                    tap_read;
  logic [7:0]              tap_address;
  logic [3:0]              bank_enable;
  logic [3:0][7:0]         bank_address;
  step_control_t           control;
  logic                    shift;

  // PIPELINE
  logic [3:0]              bank_enable_s1;
  logic [3:0][7:0]         bank_address_s1;
  logic                    bank_ps_s1;
  logic                    shift_s1;
  logic                    shift_s2;
  step_control_t           control_s1;
  step_control_t           control_s2;
  step_control_t           control_s3;
  logic [2:0]              lane_s4;
  logic [1:0]              lane_s5;
  logic                    capture_s6;

  // DATAPATH
  logic                    lane_clk;
  logic [16*LANES-1:0]     lane_operand;
  logic [15:0]             lane_tap;
  logic [40*LANES-1:0]     lane_acc;
  logic [3:0]              writer_ps_en;
  logic [31:0]             writer_ps_addr;
  logic                    tile_release;

  assign horizontal = (state == STATE_HORIZONTAL);
  assign fused      = (state == STATE_FUSED);
  assign vertical   = fused && (step < 7'(VERTICAL_STEPS));
  assign residual   = fused && !vertical;
  assign stall      = fused && (step == 7'd0) && (tiles_in_flight == 2'd2);
  assign issue      = horizontal || (fused && !stall);
  assign tile_last  = horizontal ? (step == 7'(HORIZONTAL_STEPS - 1)) : (step == 7'(FUSED_STEPS - 1));
  assign last_tile  = (tile_row == 4'(TILE_ROWS - 1)) && (tile_col == 5'd31);
  assign row_start  = horizontal ? (step == 7'd0) : (vertical || residual_col == 3'd0);

  // residual dx order -2, -3, -1, 0, 1, 2, 3 needs one new word a step
  always_comb begin
    case (residual_col)
      3'd0:    dx = -8'sd2;
      3'd1:    dx = -8'sd3;
      3'd2:    dx = -8'sd1;
      3'd3:    dx = 8'sd0;
      3'd4:    dx = 8'sd1;
      3'd5:    dx = 8'sd2;
      default: dx = 8'sd3;
    endcase
  end

  // ROW AND COLUMN OFFSETS
  always_comb begin
    if (horizontal) begin
      row_offset = 8'sd0;
      col_offset = $signed({1'b0, step}) - 8'sd12;
    end else if (vertical) begin
      row_offset = $signed({1'b0, step}) - 8'sd12;
      col_offset = 8'sd0;
    end else begin
      row_offset = $signed({5'd0, residual_row}) - 8'sd3;
      col_offset = dx;
    end
  end

  // rows 30 and 31 are never read, so every row is clamped to 0..29
  for (genvar i = 0; i < ROWS; i++) begin : g_slot
    logic signed [7:0] row_sum;

    assign row_sum = $signed(8'(ROWS) * {4'd0, tile_row}) + row_offset + 8'(i);

    always_comb begin
      if (row_sum < 8'sd0) begin
        slot_row[5*i +: 5] = 5'd0;
      end else if (row_sum > 8'sd29) begin
        slot_row[5*i +: 5] = 5'd29;
      end else begin
        slot_row[5*i +: 5] = row_sum[4:0];
      end
    end

    assign slot_bank[2*i +: 2] = slot_row[5*i +: 2];
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic signed [7:0] column_sum;
      column_sum = $signed({2'd0, tile_col, 1'b0}) + col_offset + 8'(m);
      if (column_sum < 8'sd0) begin
        column[m] = 6'd0;
      end else if (column_sum > 8'sd63) begin
        column[m] = 6'd63;
      end else begin
        column[m] = column_sum[5:0];
      end
      column_word[m] = column[m][5:1];
    end
  end

  // WORD WINDOW TAGS
  // Every row slot holds the same column words, the newest in the capture register and one
  // older word. A new row invalidates both.
  assign older_live  = older_valid && !row_start;
  assign newest_live = newest_valid && !row_start;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      word_hit[m] = (older_live && older_tag == column_word[m]) || (newest_live && newest_tag == column_word[m]);
    end
  end

  assign need_read         = !(word_hit[0] && word_hit[1]);
  assign read_word         = word_hit[0] ? column_word[1] : column_word[0];
  assign keep_newest       = newest_live && (newest_tag == column_word[0] || newest_tag == column_word[1]);
  assign next_newest_tag   = need_read ? read_word : newest_tag;
  assign next_newest_valid = newest_live || need_read;
  assign next_older_tag    = (need_read && keep_newest) ? newest_tag : older_tag;
  assign next_older_valid  = (need_read && keep_newest) || older_live;

  // BANK READS
  // Clamped rows of one bank are the same row, so they share one read.
  always_comb begin
    bank_enable  = '0;
    bank_address = '0;
    for (int i = 0; i < ROWS; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (issue && need_read && slot_row[5*i +: 2] == 2'(b)) begin
          bank_enable[b]  = 1'b1;
          bank_address[b] = {slot_row[5*i+2 +: 3], read_word};
        end
      end
    end
  end

  assign use_newest[0] = (column_word[0] == next_newest_tag);
  assign use_newest[1] = (column_word[1] == next_newest_tag);
  assign high_half[0]  = column[0][0];
  assign high_half[1]  = column[1][0];

  // TAP SCHEDULE
  // Tap word n of a tile is read at step 2n - 2 into buffer entry n mod 2, and word 0 stays
  // in the cache for the whole pass. That keeps engine reads two cycles apart at the tile
  // boundaries too.
  assign tap_read_number = 6'(step[6:1]) + 6'd1;
  assign region_base     = 8'd19 + 8'd25 * {5'd0, tile_col[4:2]};
  assign residual_tap    = step - 7'(VERTICAL_STEPS) + 7'(residual_col == 3'd0) - 7'(residual_col == 3'd1);
  assign tap_use_number  = residual ? (6'd13 + 6'(residual_tap[6:1])) : 6'(step[6:1]);

  always_comb begin
    tap_read    = 1'b0;
    tap_address = '0;
    if (state == STATE_LEAD) begin
      tap_read    = (lead_count == 4'd0);
      tap_address = fused_pass ? 8'd16 : 8'd0;
    end else if (horizontal) begin
      tap_read    = !step[0] && (step <= 7'd22);
      tap_address = 8'(tap_read_number);
    end else if (fused && issue) begin
      tap_read = !step[0] && (step <= 7'd72);
      if (tap_read_number <= 6'd12) begin
        tap_address = 8'd16 + 8'(tap_read_number);
      end else begin
        tap_address = region_base + 8'(tap_read_number);
      end
    end
  end

  // STEP CONTROL
  assign shift = issue && need_read && keep_newest;

  always_comb begin
    control = '0;
    if (state == STATE_LEAD && lead_count == 4'd0) begin
      control.tap_load       = 1'b1;
      control.tap_load_cache = 1'b1;
    end
    if (issue) begin
      control.source_ps      = vertical;
      control.slot_bank      = slot_bank;
      control.use_newest     = use_newest;
      control.high_half      = high_half;
      control.scale          = residual;
      control.tap_load       = tap_read;
      control.tap_load_cache = 1'b0;
      control.tap_load_index = tap_read_number[0];
      control.tap_use_cache  = (tap_use_number == 6'd0);
      control.tap_use_index  = tap_use_number[0];
      control.tap_use_high   = residual ? residual_tap[0] : step[0];
      control.lane_valid     = 1'b1;
      control.lane_first     = (step == 7'd0);
      control.lane_last      = tile_last;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      fused_pass      <= 1'b0;
      lead_count      <= '0;
      tile_row        <= '0;
      tile_col        <= '0;
      step            <= '0;
      residual_col    <= '0;
      residual_row    <= '0;
      older_tag       <= '0;
      newest_tag      <= '0;
      older_valid     <= 1'b0;
      newest_valid    <= 1'b0;
      tiles_in_flight <= '0;
      done_row        <= '0;
      done_col        <= '0;
      done_field      <= 1'b0;
      engine_busy     <= 1'b0;
      field_done      <= 1'b0;
    end else begin
      field_done <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (engine_start) begin
            state       <= STATE_LEAD;
            fused_pass  <= 1'b0;
            lead_count  <= '0;
            engine_busy <= 1'b1;
          end
        end

        STATE_LEAD: begin
          lead_count <= lead_count + 4'd1;
          if (lead_count == 4'((fused_pass ? FUSED_LEAD : HORIZONTAL_LEAD) - 1)) begin
            if (fused_pass) begin
              state <= STATE_FUSED;
            end else begin
              state <= STATE_HORIZONTAL;
            end
            tile_row <= '0;
            tile_col <= '0;
            step     <= '0;
          end
        end

        STATE_HORIZONTAL, STATE_FUSED: begin
          if (issue) begin
            if (tile_last) begin
              step         <= '0;
              residual_col <= '0;
              residual_row <= '0;
              if (tile_col == 5'd31) begin
                tile_col <= '0;
                tile_row <= tile_row + 4'd1;
              end else begin
                tile_col <= tile_col + 5'd1;
              end
              if (last_tile && horizontal) begin
                state      <= STATE_LEAD;
                fused_pass <= 1'b1;
                lead_count <= '0;
              end
              if (last_tile && fused) begin
                state <= STATE_DRAIN;
              end
            end else begin
              step <= step + 7'd1;
              if (residual) begin
                if (residual_col == 3'd6) begin
                  residual_col <= '0;
                  residual_row <= residual_row + 3'd1;
                end else begin
                  residual_col <= residual_col + 3'd1;
                end
              end
            end
          end
        end

        STATE_DRAIN: begin
          if (tiles_in_flight == 2'd0 && fb_wr_req && fb_wr_ack) begin
            state       <= STATE_IDLE;
            engine_busy <= 1'b0;
            field_done  <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (issue) begin
        older_tag    <= next_older_tag;
        newest_tag   <= next_newest_tag;
        older_valid  <= next_older_valid;
        newest_valid <= next_newest_valid;
      end

      if (issue && tile_last) begin
        done_row   <= tile_row;
        done_col   <= tile_col;
        done_field <= fused;
      end

      tiles_in_flight <= tiles_in_flight + 2'(fused && issue && step == 7'd0) - 2'(tile_release);
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_s1  <= '0;
      bank_address_s1 <= '0;
      bank_ps_s1      <= 1'b0;
      tap_rd_en       <= 1'b0;
      tap_rd_addr     <= '0;
      shift_s1        <= 1'b0;
      shift_s2        <= 1'b0;
      control_s1      <= '0;
      control_s2      <= '0;
      control_s3      <= '0;
      lane_s4         <= '0;
      lane_s5         <= '0;
      capture_s6      <= 1'b0;
    end else begin
      bank_enable_s1  <= bank_enable;
      bank_address_s1 <= bank_address;
      bank_ps_s1      <= vertical;
      tap_rd_en       <= tap_read;
      tap_rd_addr     <= tap_address;
      shift_s1        <= shift;
      shift_s2        <= shift_s1;
      control_s1      <= control;
      control_s2      <= control_s1;
      control_s3      <= control_s2;
      lane_s4         <= {control_s3.lane_valid, control_s3.lane_first, control_s3.lane_last};
      lane_s5         <= {lane_s4[2], lane_s4[0]};
      capture_s6      <= lane_s5[1] && lane_s5[0];
    end
  end

  // BANK PORTS
  assign zb_rd_en   = bank_ps_s1 ? 4'd0 : bank_enable_s1;
  assign zb_rd_addr = bank_address_s1;
  assign ps_en      = (bank_ps_s1 ? bank_enable_s1 : 4'd0) | writer_ps_en;
  assign ps_we      = writer_ps_en;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ps_addr[8*b +: 8] = writer_ps_en[b] ? writer_ps_addr[8*b +: 8] : bank_address_s1[b];
    end
  end

  // LANE ARRAY
  blr_clock_gate u_lane_clock_gate (
    .clk     (clk),
    .enable  (engine_busy),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  blr_operand_window #(
    .LANES (LANES)
  ) u_operand_window (
    .clk            (clk),
    .data_clk       (lane_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .zb_rd_data     (zb_rd_data),
    .ps_rd_data     (ps_rd_data),
    .tap_rd_data    (tap_rd_data),
    .shift          (shift_s2),
    .source_ps      (control_s3.source_ps),
    .slot_bank      (control_s3.slot_bank),
    .use_newest     (control_s3.use_newest),
    .high_half      (control_s3.high_half),
    .scale          (control_s3.scale),
    .tap_load       (control_s3.tap_load),
    .tap_load_cache (control_s3.tap_load_cache),
    .tap_load_index (control_s3.tap_load_index),
    .tap_use_cache  (control_s3.tap_use_cache),
    .tap_use_index  (control_s3.tap_use_index),
    .tap_use_high   (control_s3.tap_use_high),
    .operand        (lane_operand),
    .tap            (lane_tap)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    blr_mac_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (rst_n),
      .operand    (lane_operand[16*l +: 16]),
      .tap        (lane_tap),
      .first      (lane_s4[1]),
      .acc        (lane_acc[40*l +: 40])
    );
  end

  blr_field_writer #(
    .LANES (LANES)
  ) u_field_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture       (capture_s6),
    .capture_field (done_field),
    .tile_row      (done_row),
    .tile_col      (done_col),
    .acc           (lane_acc),
    .ps_wr_en      (writer_ps_en),
    .ps_wr_addr    (writer_ps_addr),
    .ps_wdata      (ps_wdata),
    .fb_wr_req     (fb_wr_req),
    .fb_wr_addr    (fb_wr_addr),
    .fb_wr_data    (fb_wr_data),
    .fb_wr_ack     (fb_wr_ack),
    .tile_release  (tile_release)
  );

endmodule
