--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -47,6 +47,7 @@
 
   // Block events
   input  logic        frame_error,
+  input  logic        calibration_saturation,
   input  logic        busy,
   input  logic        frame_done,
   input  logic [4:0]  frame_exp
@@ -130,6 +131,7 @@
     .read_data   (register_read_data),
     .busy        (busy),
     .frame_error (frame_error),
+    .calibration_saturation (calibration_saturation),
     .frame_done  (frame_done),
     .frame_exp   (frame_exp),
     .enable      (enable),
--- a/rtl/calibration_input.sv
+++ b/rtl/calibration_input.sv
@@ -24,6 +24,7 @@
   output logic [15:0] cal_i,
   output logic [15:0] cal_q,
   output logic        frame_error,
+  output logic        saturation,
   input  logic        host_cal_request,
   input  logic        host_cal_write,
   input  logic [9:0]  host_cal_address,
@@ -198,6 +199,15 @@
     return rounded[15:0];
   endfunction
 
+  // Tell whether the rounded gain product lies outside 16 bits
+  function automatic logic product_saturates(input logic signed [19:0] low, input logic signed [19:0] high);
+    logic signed [27:0] sum;
+    logic signed [17:0] rounded;
+    sum = 28'(low) + (28'(high) <<< 8) + 28'sd512;
+    rounded = 18'(sum >>> 10);
+    return (rounded > 18'sd32767) || (rounded < -18'sd32768);
+  endfunction
+
 `ifdef FELDSPAR_FINAL
   // Round and saturate the complex product
   function automatic logic [15:0] round_sum(input logic signed [28:0] sum);
@@ -214,6 +224,15 @@
     return rounded[15:0];
   endfunction
 
+  // Tell whether the rounded complex product lies outside 16 bits
+  function automatic logic sum_saturates(input logic signed [28:0] sum);
+    logic signed [28:0] biased;
+    logic signed [18:0] rounded;
+    biased = sum + 29'sd512;
+    rounded = 19'(biased >>> 10);
+    return (rounded > 19'sd32767) || (rounded < -19'sd32768);
+  endfunction
+
 `endif
   // Capture the sample pins
   always_ff @(posedge clk or negedge rst_n) begin
@@ -544,6 +563,9 @@
     product_i_6 <= round_sum(sum_i_5);
     product_q_6 <= round_sum(sum_q_5);
   end
+
+  // Flag a saturation in the cycle that forms the product
+  assign saturation = advance & valid_5 & (sum_saturates(sum_i_5) | sum_saturates(sum_q_5));
 `else
   // Multiply by the real gain
   // The quadrature gain in gain_3[31:16] waits here for the complex product of the final revision.
@@ -558,6 +580,9 @@
     product_i_5 <= round_product(i_low_4, i_high_4);
     product_q_5 <= round_product(q_low_4, q_high_4);
   end
+
+  // Flag a saturation in the cycle that forms the product
+  assign saturation = advance & valid_4 & (product_saturates(i_low_4, i_high_4) | product_saturates(q_low_4, q_high_4));
 `endif
 
   // Delay the product to meet the phase factor
--- a/rtl/feldspar_bf.sv
+++ b/rtl/feldspar_bf.sv
@@ -95,6 +95,7 @@
   logic [15:0] col_q;
 
   logic        frame_error;
+  logic        calibration_saturation;
   logic        frame_done;
   logic [4:0]  frame_exp;
 
@@ -144,6 +145,7 @@
     .cal_i               (cal_i),
     .cal_q               (cal_q),
     .frame_error         (frame_error),
+    .saturation          (calibration_saturation),
     .host_cal_request    (host_cal_request),
     .host_cal_write      (host_cal_write),
     .host_cal_address    (host_cal_address),
@@ -295,6 +297,7 @@
     .host_cal_done       (host_cal_done),
     .host_cal_read_data  (host_cal_read_data),
     .frame_error         (frame_error),
+    .calibration_saturation (calibration_saturation),
     .busy                (busy),
     .frame_done          (frame_done),
     .frame_exp           (frame_exp)
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -20,6 +20,7 @@
   // Block events
   input  logic        busy,
   input  logic        frame_error,
+  input  logic        calibration_saturation,
   input  logic        frame_done,
   input  logic [4:0]  frame_exp,
 
@@ -44,6 +45,8 @@
   logic        status_busy;
   logic        status_frame_error;
   logic        clear_frame_error;
+  logic        status_calibration_saturation;
+  logic        clear_calibration_saturation;
   logic [31:0] frame_count;
   logic [4:0]  last_exp;
 
@@ -56,13 +59,15 @@
     end
   end
 
-  // Register STATUS; a new frame error wins over its clear
+  // Register STATUS; a new event wins over its clear
   assign clear_frame_error = write && (index == STATUS) && write_data[1];
+  assign clear_calibration_saturation = write && (index == STATUS) && write_data[2];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_busy        <= 1'b0;
-      status_frame_error <= 1'b0;
+      status_busy                   <= 1'b0;
+      status_frame_error            <= 1'b0;
+      status_calibration_saturation <= 1'b0;
     end else begin
       status_busy <= busy;
       if (frame_error) begin
@@ -70,6 +75,11 @@
       end else if (clear_frame_error) begin
         status_frame_error <= 1'b0;
       end
+      if (calibration_saturation) begin
+        status_calibration_saturation <= 1'b1;
+      end else if (clear_calibration_saturation) begin
+        status_calibration_saturation <= 1'b0;
+      end
     end
   end
 
@@ -118,7 +128,7 @@
   always_comb begin
     case (index)
       CTRL:        read_data = {31'd0, enable};
-      STATUS:      read_data = {30'd0, status_frame_error, status_busy};
+      STATUS:      read_data = {29'd0, status_calibration_saturation, status_frame_error, status_busy};
       FRAME_COUNT: read_data = frame_count;
       LAST_EXP:    read_data = {27'd0, last_exp};
       BIN_BASE:    read_data = {16'd0, bin_base};
