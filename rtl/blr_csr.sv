// Control and status registers and the host port of the tap memory.
module blr_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        zone_reset,
  output logic        engine_reset,
  output logic        lum_force_enable,
  output logic [9:0]  lum_force_value,
  input  logic        engine_busy,
  input  logic        field_done,
  input  logic        frame_start,
  input  logic        line_active,
  input  logic [10:0] line_number,
  input  logic [10:0] level_count,
  input  logic        first_pair,
  input  logic        flag_short,
  input  logic        flag_excess,
  input  logic        flag_refused,
  output logic        tap_req,
  output logic        tap_we,
  output logic [7:0]  tap_addr,
  output logic [31:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [31:0] tap_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h424C_5202;
  localparam logic [16:0] CYCLES_MAX = 17'h1FFFF;

  // ADDRESS DECODE
  logic register_space;
  logic tap_space;
  logic control_write;
  logic status_write;
  logic force_write;

  assign register_space = (access_addr[15:3] == 13'd0);
  assign tap_space = (access_addr[15:8] == 8'h01);
  assign control_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd1);
  assign status_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd2);
  assign force_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd7);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_reset <= 1'b0;
      engine_reset <= 1'b0;
    end else if (control_write) begin
      zone_reset <= access_wdata[0];
      engine_reset <= access_wdata[1];
    end
  end

  // FORCED LUMINANCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lum_force_enable <= 1'b0;
      lum_force_value <= 10'd0;
    end else if (force_write) begin
      lum_force_enable <= access_wdata[15];
      lum_force_value <= access_wdata[9:0];
    end
  end

  // STATUS FLAGS
  // An event in the same cycle as its clear leaves the flag set.
  logic [3:0] flags;
  logic [3:0] flag_events;
  logic [3:0] flag_clear;

  assign flag_events = {frame_start & engine_busy, flag_refused, flag_excess, flag_short};
  assign flag_clear = status_write ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 4'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // FIELD TIMER
  logic        timer_running;
  logic [16:0] field_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      field_cycles <= 17'd0;
    end else if (first_pair) begin
      timer_running <= 1'b1;
      field_cycles <= 17'd1;
    end else if (timer_running) begin
      if (field_done) begin
        timer_running <= 1'b0;
      end
      if (field_cycles != CYCLES_MAX) begin
        field_cycles <= field_cycles + 17'd1;
      end
    end
  end

  // FIELD COUNTERS
  logic [15:0] field_count;
  logic [16:0] field_cycles_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 16'd0;
      field_cycles_last <= 17'd0;
    end else if (field_done) begin
      field_count <= field_count + 16'd1;
      field_cycles_last <= field_cycles;
    end
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (register_space) begin
      case (access_addr[2:0])
        3'd0: register_value = CHIP_ID;
        3'd1: register_value = {30'd0, engine_reset, zone_reset};
        3'd2: register_value = {22'd0, line_active, engine_busy, 4'd0, flags};
        3'd3: register_value = {16'd0, field_count};
        3'd4: register_value = {15'd0, field_cycles_last};
        3'd5: register_value = {21'd0, level_count};
        3'd6: register_value = {21'd0, line_number};
        default: register_value = {16'd0, lum_force_enable, 5'd0, lum_force_value};
      endcase
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    TAP_WAIT,
    TAP_CAPTURE,
    TAP_DONE
  } access_state_t;

  access_state_t state;
  logic [31:0]   tap_capture;

  // The tap word is on the SRAM output only in the cycle after tap_ack, so it
  // is captured there and returned one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tap_req <= 1'b0;
      tap_we <= 1'b0;
      tap_addr <= 8'd0;
      tap_wdata <= 32'd0;
      tap_capture <= 32'd0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_req && tap_space) begin
            tap_req <= 1'b1;
            tap_we <= access_write;
            tap_addr <= access_addr[7:0];
            tap_wdata <= access_wdata;
            state <= TAP_WAIT;
          end else if (access_req) begin
            access_rdata <= register_value;
            access_done <= 1'b1;
          end
        end
        TAP_WAIT: begin
          if (tap_ack) begin
            tap_req <= 1'b0;
            state <= TAP_CAPTURE;
          end
        end
        TAP_CAPTURE: begin
          tap_capture <= tap_rdata;
          state <= TAP_DONE;
        end
        default: begin
          access_rdata <= tap_capture;
          access_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
