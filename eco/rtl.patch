diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 685a21d..2673f10 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -4,6 +4,7 @@ module config_ring (
   input  logic        scan_en,
   input  logic        ring_clk,
   input  logic        ring_reset,
+  input  logic        ring_rst_n,
 
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
@@ -66,7 +67,9 @@ module config_ring (
   logic [15:0] snapshot_stalls;
 
   // Core side
+  logic        ring_running;
   logic [1:0]  control_sync;
+  logic [1:0]  control_core;
   logic        request_sync;
   logic        acknowledge;
   logic        capture;
@@ -244,8 +247,24 @@ module config_ring (
     .q   (control_sync)
   );
 
-  assign engine_enable = control_sync[0];
-  assign status_clear = control_sync[1];
+  // Follow the ring reset pin in the core. CONTROL has no known value until
+  // the ring reset has acted, so the core uses its reset value for as long as
+  // ring_rst_n is low and switches to the synchronized bits only after the
+  // pin has risen, by which time they hold the reset value or a later write.
+  sync_2ff u_ring_reset_core_sync (
+    .clk (core_clk),
+    .d   (ring_rst_n),
+    .q   (ring_running)
+  );
+
+  control_select u_control_select (
+    .ring_running (ring_running),
+    .control_sync (control_sync),
+    .control      (control_core)
+  );
+
+  assign engine_enable = control_core[0];
+  assign status_clear = control_core[1];
 
   // Capture the snapshot in the core. The acknowledge follows the request
   // and has no reset, so a core reset alone can neither lose nor repeat a
diff --git a/rtl/lib/control_select.sv b/rtl/lib/control_select.sv
new file mode 100644
index 0000000..203569b
--- /dev/null
+++ b/rtl/lib/control_select.sv
@@ -0,0 +1,11 @@
+// CONTROL in the core
+module control_select (
+  input  logic       ring_running,
+  input  logic [1:0] control_sync,
+  output logic [1:0] control
+);
+
+  // Take the reset value of CONTROL while the ring is in reset
+  assign control = ring_running ? control_sync : 2'b01;
+
+endmodule
diff --git a/rtl/scutum_attn.sv b/rtl/scutum_attn.sv
index dae34fe..894cdf9 100644
--- a/rtl/scutum_attn.sv
+++ b/rtl/scutum_attn.sv
@@ -438,6 +438,7 @@ module scutum_attn #(
     .scan_en        (scan_en),
     .ring_clk       (ring_clk),
     .ring_reset     (ring_reset),
+    .ring_rst_n     (ring_rst_n),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
diff --git a/design.json b/design.json
index 6a38fff..caeadbd 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "scutum_attn",
   "files": [
     "rtl/lib/clock_gate.sv",
+    "rtl/lib/control_select.sv",
     "rtl/lib/fp32_add.sv",
     "rtl/lib/fp32_mul.sv",
     "rtl/lib/sram_accumulator.sv",
