--- a/rtl/vtf_top_registers.sv
+++ b/rtl/vtf_top_registers.sv
@@ -24,6 +24,7 @@
   input  logic [31:0] keys_dropped,
   input  logic [31:0] samples_rejected,
   input  logic [31:0] axi_errors,
+  input  logic        error_event,
 
   // Settings and commands
   output logic        ring_enable,
@@ -60,11 +61,13 @@
   localparam logic [7:0] LOD_MAX_RESET = 8'hF0;
 
   logic [31:0] base_low;
+  logic        stop_on_error;
 
   // Write strobes select bytes of the read-write registers
   always_ff @(posedge clk) begin
     if (reset) begin
       ring_enable <= 1'b0;
+      stop_on_error <= 1'b0;
       lod_bias <= 8'd0;
       lod_min <= 8'd0;
       lod_max <= LOD_MAX_RESET;
@@ -78,7 +81,10 @@
     end else if (write_enable) begin
       case (write_index)
         CTRL: begin
-          if (write_strobe[0]) ring_enable <= write_data[0];
+          if (write_strobe[0]) begin
+            ring_enable <= write_data[0];
+            stop_on_error <= write_data[1];
+          end
         end
         LOD: begin
           if (write_strobe[0]) lod_bias <= write_data[7:0];
@@ -132,6 +138,11 @@
         end
       endcase
     end
+
+    // An error response clears ENABLE after any write in the same cycle, and only if STOP_ON_ERROR was already set
+    if (stop_on_error && error_event) begin
+      ring_enable <= 1'b0;
+    end
   end
 
   // Read mux
@@ -139,7 +150,7 @@
   always_comb begin
     case (read_index)
       ID: read_data = ID_VALUE;
-      CTRL: read_data = {31'd0, ring_enable};
+      CTRL: read_data = {30'd0, stop_on_error, ring_enable};
       STATUS: read_data = {28'd0, status};
       LOD: read_data = {8'd0, lod_max, lod_min, lod_bias};
       RING_BASE_LO: read_data = base_low;
--- a/rtl/chiffon_vtf.sv
+++ b/rtl/chiffon_vtf.sv
@@ -219,6 +219,7 @@
   logic [31:0] keys_dropped;
   logic [31:0] samples_rejected;
   logic [31:0] axi_errors;
+  logic        error_event;
 
   vtf_top_axil_slave u_axil_slave (
     .clk(reg_clk),
@@ -266,6 +267,7 @@
     .keys_dropped(keys_dropped),
     .samples_rejected(samples_rejected),
     .axi_errors(axi_errors),
+    .error_event(error_event),
     .ring_enable(ring_enable),
     .lod_bias(lod_bias),
     .lod_min(lod_min),
@@ -320,6 +322,15 @@
     .axi_errors(axi_errors)
   );
 
+  // Stop on error. The event is held for a second core cycle so that exactly one register clock edge sees it.
+  logic error_held;
+
+  always_ff @(posedge core_clk) begin
+    error_held <= control_events[1];
+  end
+
+  assign error_event = control_events[1] || error_held;
+
   // Long wires between the west edge and the write master near the AXI4 pins
   logic [RING_BITS-1:0] master_ring;
 
