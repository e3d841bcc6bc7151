--- a/rtl/vtf_lane_setup_store.sv
+++ b/rtl/vtf_lane_setup_store.sv
@@ -11,7 +11,8 @@
   input  logic         read_enable,
   input  logic         read_half,
   input  logic [5:0]   read_address,
-  output logic [245:0] read_data
+  output logic [245:0] read_data,
+  output logic [7:0]   read_spare
 );
 
   logic [1:0]   macro_write;
@@ -39,9 +40,10 @@
     read_half_q <= read_half;
   end
 
-  // The spare byte and the zero bits are stored but not read
+  // Bits 247:246 are zero in every record and are not read
   always_ff @(posedge clock_l1) begin
     read_data <= read_half_q ? macro_read_data[1][245:0] : macro_read_data[0][245:0];
+    read_spare <= read_half_q ? macro_read_data[1][255:248] : macro_read_data[0][255:248];
   end
 
 endmodule
--- a/rtl/vtf_lane_pipe.sv
+++ b/rtl/vtf_lane_pipe.sv
@@ -81,6 +81,10 @@
   logic [7:0]   x_number_l1;
   logic [7:0]   y_number_l1;
   logic [245:0] record_l1;
+  logic [7:0]   spare_l1;
+  logic [3:0]   lowest_level;
+  logic [3:0]   highest_level;
+  logic [3:0]   last_level;
 
   logic [23:0]  coefficient [9];
   logic         not_a_number;
@@ -186,7 +190,8 @@
     .read_enable(read_enable),
     .read_half(slot_half),
     .read_address(slot[SLOT_PRIM_LSB +: 6]),
-    .read_data(record_l1)
+    .read_data(record_l1),
+    .read_spare(spare_l1)
   );
 
 `ifndef SYNTHESIS
@@ -269,13 +274,19 @@
   assign descriptor.clamp_u = record_l1[DESC_LSB + DESC_CLAMP_U_BIT];
   assign descriptor.clamp_v = record_l1[DESC_LSB + DESC_CLAMP_V_BIT];
 
+  // The record's own clamp narrows the register's: min_l2 takes the higher lower bound, and last_level_l2 the
+  // lower of the last level and the record's highest level, which is stored as 15 minus the level
+  assign lowest_level = spare_l1[3:0];
+  assign highest_level = ~spare_l1[7:4];
+  assign last_level = record_l1[DESC_LSB + DESC_LAST_LEVEL_LSB +: 4];
+
   always_ff @(posedge stage_clock[2]) begin
     factor_l2 <= factor;
     descriptor_l2 <= descriptor;
     bias_l2 <= lod_bias;
-    min_l2 <= lod_min;
+    min_l2 <= (lod_min[7:4] < lowest_level) ? {lowest_level, 4'b0000} : lod_min;
     max_l2 <= lod_max;
-    last_level_l2 <= record_l1[DESC_LSB + DESC_LAST_LEVEL_LSB +: 4];
+    last_level_l2 <= (highest_level < last_level) ? highest_level : last_level;
   end
 
   // L3 to L5: plane evaluation; the clamp's upper bound is formed once
