--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -43,6 +43,9 @@
 
   // Calibration saturation strobe
   input  logic        calibration_saturation,
+
+  // Unfocused frame strobe
+  input  logic        unfocused_frame,
 `endif
 
   // Block events
@@ -126,6 +129,7 @@
     .write_data  (write_data[15:0]),
 `ifdef FELDSPAR_164
     .calibration_saturation (calibration_saturation),
+    .unfocused_frame        (unfocused_frame),
 `endif
     .read_data   (register_read_data),
     .busy        (busy),
--- a/rtl/calibration_input.sv
+++ b/rtl/calibration_input.sv
@@ -1,6 +1,8 @@
 // Calibration input stage
 
-module calibration_input (
+module calibration_input #(
+  parameter int ZONES = 32
+) (
   input  logic        clk,
   /* verilator lint_off SYNCASYNCNET */
   input  logic        rst_n,
@@ -32,6 +34,7 @@
   output logic [31:0] host_cal_read_data,
 `ifdef FELDSPAR_164
   output logic        saturation,
+  output logic        unfocused_frame,
 `endif
   output logic        busy
 );
@@ -358,6 +361,12 @@
     elem_zone <= head.zone;
   end
 
+`ifdef FELDSPAR_164
+  // Flag a frame that opens on a zone beyond the table
+  assign unfocused_frame = start & (head.zone >= 7'(ZONES));
+
+`endif
+
   // Route frame reads and host accesses to the banks
   assign host_bank = host_cal_address[1:0];
   assign host_go = host_pending & ~frame_go[host_bank];
--- a/rtl/feldspar_bf.sv
+++ b/rtl/feldspar_bf.sv
@@ -100,6 +100,7 @@
 
 `ifdef FELDSPAR_164
   logic        calibration_saturation;
+  logic        unfocused_frame;
 
 `endif
   logic        busy_cal;
@@ -122,7 +123,7 @@
   // Chains are stitched in layout
   assign scan_out = 8'd0;
 
-  calibration_input u_cal (
+  calibration_input #(.ZONES(ZONES)) u_cal (
     .clk                 (clk),
     .rst_n               (reset_n),
     .scan_en             (scan_en),
@@ -152,6 +153,7 @@
     .host_cal_read_data  (host_cal_read_data),
 `ifdef FELDSPAR_164
     .saturation          (calibration_saturation),
+    .unfocused_frame     (unfocused_frame),
 `endif
     .busy                (busy_cal)
   );
@@ -291,6 +293,7 @@
     .host_cal_write_data (host_cal_write_data),
 `ifdef FELDSPAR_164
     .calibration_saturation (calibration_saturation),
+    .unfocused_frame        (unfocused_frame),
 `endif
     .host_cal_done       (host_cal_done),
     .host_cal_read_data  (host_cal_read_data),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,6 +16,9 @@
   // Calibration saturation strobe
   input  logic        calibration_saturation,
 
+  // Unfocused frame strobe
+  input  logic        unfocused_frame,
+
 `endif
   // Block events
   input  logic        busy,
@@ -40,6 +43,8 @@
 `ifdef FELDSPAR_164
   logic        status_calibration_saturation;
   logic        clear_calibration_saturation;
+  logic        status_unfocused_frame;
+  logic        clear_unfocused_frame;
 `endif
   logic        status_busy;
   logic        status_frame_error;
@@ -87,6 +92,19 @@
     end
   end
 
+  // Keep STATUS.unfocused_frame; a new unfocused frame wins over its clear
+  assign clear_unfocused_frame = write && (index == STATUS) && write_data[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_unfocused_frame <= 1'b0;
+    end else if (unfocused_frame) begin
+      status_unfocused_frame <= 1'b1;
+    end else if (clear_unfocused_frame) begin
+      status_unfocused_frame <= 1'b0;
+    end
+  end
+
 `endif
   // Count frames and keep the last exponent
   always_ff @(posedge clk or negedge rst_n) begin
@@ -130,6 +148,7 @@
     // Show the calibration saturation in STATUS
     if (index == STATUS) begin
       read_data[2] = status_calibration_saturation;
+      read_data[3] = status_unfocused_frame;
     end
 `endif
   end
