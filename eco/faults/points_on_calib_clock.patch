deliberate test bug: the POINTS count is clocked from the calibration unit's gated clock
instead of the output unit's, which closes before the last beat is transferred (DR-27).
It adds eco/zz_points_on_calib_clock.patch, applied after eco/rtl.patch.

--- /dev/null
+++ b/eco/zz_points_on_calib_clock.patch
@@ -0,0 +1,69 @@
+--- a/rtl/lle.sv
++++ b/rtl/lle.sv
+@@ -413,6 +413,8 @@
+   logic        cal_ack;
+   logic [31:0] cal_rdata;
+ 
++  logic calib_gclk;
++
+   lle_calib u_calib (
+     .clk          (clk),
+     .rst_n        (core_rst_n),
+@@ -434,7 +436,8 @@
+     .cal_addr     (cal_addr),
+     .cal_wdata    (cal_wdata),
+     .cal_ack      (cal_ack),
+-    .cal_rdata    (cal_rdata)
++    .cal_rdata    (cal_rdata),
++    .calib_gclk   (calib_gclk)
+   );
+ 
+   // ==========================================================================
+@@ -448,6 +451,7 @@
+     .clk          (clk),
+     .rst_n        (core_rst_n),
+     .scan_en      (scan_en),
++    .count_clk    (calib_gclk),
+     .out_valid    (out_valid),
+     .out_ready    (out_ready),
+     .out_data     (out_data),
+--- a/rtl/lle_axis_out.sv
++++ b/rtl/lle_axis_out.sv
+@@ -6,6 +6,7 @@
+   input  logic        clk,
+   input  logic        rst_n,
+   input  logic        scan_en,
++  input  logic        count_clk,
+ 
+   input  logic        out_valid,
+   output logic        out_ready,
+@@ -112,7 +113,7 @@
+   assign transfer    = prof_tvalid & prof_tready;
+   assign beat_points = 2'(prof_tdata[15:0] != 16'h8000) + 2'(prof_tdata[47:32] != 16'h8000);
+ 
+-  always_ff @(posedge gclk or negedge rst_n) begin
++  always_ff @(posedge count_clk or negedge rst_n) begin
+     if (!rst_n) begin
+       column_count <= 10'd0;
+       points       <= 10'd0;
+--- a/rtl/lle_calib.sv
++++ b/rtl/lle_calib.sv
+@@ -26,7 +26,8 @@
+   input  logic [11:0] cal_addr,
+   input  logic [31:0] cal_wdata,
+   output logic        cal_ack,
+-  output logic [31:0] cal_rdata
++  output logic [31:0] cal_rdata,
++  output logic        calib_gclk
+ );
+ 
+   // Beats from acceptance to the output buffer
+@@ -132,6 +133,8 @@
+     .gclk    (gclk)
+   );
+ 
++  assign calib_gclk = gclk;
++
+   // --------------------------------------------------------------------------
+   // Beat acceptance
+   // --------------------------------------------------------------------------
