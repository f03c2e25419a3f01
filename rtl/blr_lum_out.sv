// Luminance output registers and the forwarded clock.
module blr_lum_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_reset,         // register bit, masked in test mode
  input  logic        line_start,
  input  logic        force_enable,
  input  logic [9:0]  force_value,
  input  logic        pixel_valid,
  input  logic [19:0] pixel_pair,
  output logic        lum_clk,
  output logic        lum_valid,
  output logic [19:0] lum_data
);

  // The clock tree decides where the forwarded clock branches off
  assign lum_clk = clk;

  // FORCED LUMINANCE
  // The forced state is taken from the register at each line start and held
  // for the whole line, so that no line mixes forced and field words.
  logic       forced;
  logic [9:0] forced_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced <= 1'b0;
      forced_value <= 10'd0;
    end else if (line_start && !engine_reset) begin
      forced <= force_enable;
      forced_value <= force_value;
    end
  end

  // The last word of a line ended by a new line start reaches the output
  // register one cycle after that line start, and so before this change.
  line_forced_state : assert property (@(posedge clk) disable iff (!rst_n)
    !line_start |=> $stable(forced) && $stable(forced_value));

  // OUTPUT REGISTERS
  // These drive the pins directly and end the scan chains in shift, so nothing
  // follows them. They stay out of the engine reset tree and clear on the
  // register bit at a clock edge, so the pins never change on an untimed
  // clear path inside the TCON's setup window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lum_valid <= 1'b0;
      lum_data  <= 20'd0;
    end else if (engine_reset) begin
      lum_valid <= 1'b0;
      lum_data  <= 20'd0;
    end else begin
      lum_valid <= pixel_valid;
      if (!pixel_valid) begin
        lum_data <= 20'd0;
      end else if (forced) begin
        lum_data <= {forced_value, forced_value};
      end else begin
        lum_data <= pixel_pair;
      end
    end
  end

endmodule
