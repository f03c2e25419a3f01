// Luminance output registers and the forwarded clock.
module blr_lum_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pixel_valid,
  input  logic [19:0] pixel_pair,
  output logic        lum_clk,
  output logic        lum_valid,
  output logic [19:0] lum_data
);

  // The clock tree decides where the forwarded clock branches off
  assign lum_clk = clk;

  // OUTPUT REGISTERS
  // These drive the pins directly and end the scan chains in shift, so nothing
  // follows them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lum_valid <= 1'b0;
      lum_data  <= 20'd0;
    end else begin
      lum_valid <= pixel_valid;
      lum_data  <= pixel_valid ? pixel_pair : 20'd0;
    end
  end

endmodule
