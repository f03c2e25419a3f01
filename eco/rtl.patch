--- a/rtl/blr_core.sv
+++ b/rtl/blr_core.sv
@@ -41,6 +41,8 @@
   // RESETS
   logic zone_reset;
   logic engine_reset;
+  logic lum_force_enable;
+  logic [9:0] lum_force_value;
   logic zone_source_n;
   logic engine_source_n;
   logic core_rst_n;
@@ -220,6 +222,8 @@
     .access_rdata (access_rdata),
     .zone_reset   (zone_reset),
     .engine_reset (engine_reset),
+    .lum_force_enable (lum_force_enable),
+    .lum_force_value  (lum_force_value),
     .engine_busy  (engine_busy),
     .field_done   (field_done),
     .frame_start  (frame_start),
@@ -327,6 +331,9 @@
   blr_lum_out u_lum_out (
     .clk         (tcon_clk),
     .rst_n       (engine_rst_n),
+    .line_start  (line_start),
+    .force_enable (lum_force_enable),
+    .force_value (lum_force_value),
     .lum_clk     (lum_clk),
     .lum_valid   (lum_valid),
     .lum_data    (lum_data),
--- a/rtl/blr_csr.sv
+++ b/rtl/blr_csr.sv
@@ -10,6 +10,8 @@
   output logic [31:0] access_rdata,
   output logic        zone_reset,
   output logic        engine_reset,
+  output logic        lum_force_enable,
+  output logic [9:0]  lum_force_value,
   input  logic        engine_busy,
   input  logic        field_done,
   input  logic        frame_start,
@@ -28,18 +30,20 @@
   input  logic [31:0] tap_rdata
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h424C_5201;
+  localparam logic [31:0] CHIP_ID = 32'h424C_5202;
 
   // ADDRESS DECODE
   logic register_space;
   logic tap_space;
   logic control_write;
   logic status_write;
+  logic force_write;
 
   assign register_space = (access_addr[15:3] == 13'd0);
   assign tap_space = (access_addr[15:8] == 8'h01);
   assign control_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd1);
   assign status_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd2);
+  assign force_write = access_req & access_write & register_space & (access_addr[2:0] == 3'd7);
 
   // CONTROL
   always_ff @(posedge clk or negedge rst_n) begin
@@ -52,6 +56,17 @@
     end
   end
 
+  // FORCED LUMINANCE
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lum_force_enable <= 1'b0;
+      lum_force_value <= 10'd0;
+    end else if (force_write) begin
+      lum_force_enable <= access_wdata[15];
+      lum_force_value <= access_wdata[9:0];
+    end
+  end
+
   // STATUS FLAGS
   // An event in the same cycle as its clear leaves the flag set.
   logic [3:0] flags;
@@ -97,7 +112,7 @@
         3'd4: register_value = {15'd0, field_cycles_last};
         3'd5: register_value = {21'd0, level_count};
         3'd6: register_value = {21'd0, line_number};
-        default: register_value = 32'd0;
+        default: register_value = {16'd0, lum_force_enable, 5'd0, lum_force_value};
       endcase
     end
   end
--- a/rtl/blr_lum_out.sv
+++ b/rtl/blr_lum_out.sv
@@ -2,6 +2,9 @@
 module blr_lum_out (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        line_start,
+  input  logic        force_enable,
+  input  logic [9:0]  force_value,
   input  logic        pixel_valid,
   input  logic [19:0] pixel_pair,
   output logic        lum_clk,
@@ -12,6 +15,27 @@
   // The clock tree decides where the forwarded clock branches off
   assign lum_clk = clk;
 
+  // FORCED LUMINANCE
+  // The forced state is taken from the register at each line start and held
+  // for the whole line, so that no line mixes forced and field words.
+  logic       forced;
+  logic [9:0] forced_value;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      forced <= 1'b0;
+      forced_value <= 10'd0;
+    end else if (line_start) begin
+      forced <= force_enable;
+      forced_value <= force_value;
+    end
+  end
+
+  // The last word of a line ended by a new line start reaches the output
+  // register one cycle after that line start, and so before this change.
+  line_forced_state : assert property (@(posedge clk) disable iff (!rst_n)
+    !line_start |=> $stable(forced) && $stable(forced_value));
+
   // OUTPUT REGISTERS
   // These drive the pins directly and end the scan chains in shift, so nothing
   // follows them.
@@ -21,7 +45,13 @@
       lum_data  <= 20'd0;
     end else begin
       lum_valid <= pixel_valid;
-      lum_data  <= pixel_valid ? pixel_pair : 20'd0;
+      if (!pixel_valid) begin
+        lum_data <= 20'd0;
+      end else if (forced) begin
+        lum_data <= {forced_value, forced_value};
+      end else begin
+        lum_data <= pixel_pair;
+      end
     end
   end
 
