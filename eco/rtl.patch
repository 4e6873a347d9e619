--- a/rtl/lle.sv
+++ b/rtl/lle.sv
@@ -441,7 +441,8 @@
   // Profile output
   // ==========================================================================
 
-  logic profile_sent;
+  logic       profile_sent;
+  logic [9:0] points;
 
   lle_axis_out u_axis_out (
     .clk          (clk),
@@ -457,7 +458,8 @@
     .prof_tdata   (prof_tdata),
     .prof_tlast   (prof_tlast),
     .prof_tuser   (prof_tuser),
-    .profile_sent (profile_sent)
+    .profile_sent (profile_sent),
+    .points       (points)
   );
 
   // ==========================================================================
@@ -510,6 +512,7 @@
     .marker_error (marker_error),
     .overflow     (overflow),
     .profile_sent (profile_sent),
+    .points       (points),
     .kg0          (kg0),
     .kg1          (kg1),
     .kg2          (kg2),
--- a/rtl/lle_axis_out.sv
+++ b/rtl/lle_axis_out.sv
@@ -18,7 +18,8 @@
   output logic [63:0] prof_tdata,
   output logic        prof_tlast,
   output logic        prof_tuser,
-  output logic        profile_sent
+  output logic        profile_sent,
+  output logic [9:0]  points
 );
 
   logic        gclk;
@@ -27,6 +28,9 @@
   logic [63:0] skid_data;
   logic        skid_first;
   logic        skid_last;
+  logic        transfer;
+  logic [1:0]  beat_points;
+  logic [9:0]  column_count;
 
   // --------------------------------------------------------------------------
   // Clock gate
@@ -98,4 +102,26 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Points of the last profile
+  // --------------------------------------------------------------------------
+
+  // These flops must stay on this unit's gated clock, whose enable holds
+  // prof_tvalid, so that the edge ending the transfer of the last beat is
+  // never gated off.
+  assign transfer    = prof_tvalid & prof_tready;
+  assign beat_points = 2'(prof_tdata[15:0] != 16'h8000) + 2'(prof_tdata[47:32] != 16'h8000);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      column_count <= 10'd0;
+      points       <= 10'd0;
+    end else if (transfer & prof_tlast) begin
+      column_count <= 10'd0;
+      points       <= column_count + 10'(beat_points);
+    end else if (transfer) begin
+      column_count <= column_count + 10'(beat_points);
+    end
+  end
+
 endmodule
--- a/rtl/lle_regs.sv
+++ b/rtl/lle_regs.sv
@@ -29,6 +29,7 @@
   input  logic               marker_error,
   input  logic               overflow,
   input  logic               profile_sent,
+  input  logic [9:0]         points,
 
   // Active set
   output logic signed [11:0] kg0,
@@ -60,6 +61,7 @@
   localparam logic [13:0] ADDR_STATUS    = 14'h0001;
   localparam logic [13:0] ADDR_COMMIT    = 14'h0002;
   localparam logic [13:0] ADDR_PROFILES  = 14'h0003;
+  localparam logic [13:0] ADDR_POINTS    = 14'h0004;
   localparam logic [13:0] ADDR_KG0       = 14'h0010;
   localparam logic [13:0] ADDR_KG1       = 14'h0011;
   localparam logic [13:0] ADDR_KG2       = 14'h0012;
@@ -80,7 +82,7 @@
   localparam logic [13:0] ADDR_MINSCORE  = 14'h0026;
   localparam logic [13:0] ADDR_CALMODE   = 14'h0027;
 
-  localparam logic [31:0] BLOCK_ID       = 32'h4C4C_4501;
+  localparam logic [31:0] BLOCK_ID       = 32'h4C4C_4502;
   localparam int          SETTLE_CYCLES  = 20;
 
   localparam logic [11:0] RESET_KG0       = 12'd545;
@@ -380,6 +382,7 @@
       ADDR_ID        : read_value = BLOCK_ID;
       ADDR_STATUS    : read_value = {28'd0, armed, status};
       ADDR_PROFILES  : read_value = profiles;
+      ADDR_POINTS    : read_value = {22'd0, points};
       ADDR_KG0       : read_value = {20'd0, sh_kg0};
       ADDR_KG1       : read_value = {20'd0, sh_kg1};
       ADDR_KG2       : read_value = {20'd0, sh_kg2};
