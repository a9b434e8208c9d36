diff --git a/tb/scutum_attn_tb.sv b/tb/scutum_attn_tb.sv
index e13301d..b269f16 100644
--- a/tb/scutum_attn_tb.sv
+++ b/tb/scutum_attn_tb.sv
@@ -52,6 +52,15 @@ module scutum_attn_tb;
   // because query_ready falls after it while the slot is checked.
   localparam int LOAD_EXTRA_LIMIT = (LOAD_WORDS - 1 + 4 * 16 / LANES - 2) / (4 * 16 / LANES - 1);
 
+  // Steps of a ring reset edge against core_clk, over the three core cycles
+  // of the core's ring reset synchronizer and its port register
+  localparam int PHASE_STEPS = 8;
+  localparam int PHASE_CYCLES = 3;
+
+  // Core releases around the ring release, in half core cycles
+  localparam int RELEASE_FIRST = -4;
+  localparam int RELEASE_LAST = 6;
+
   localparam int WATCHDOG_IDLE = 20000 * 16 / LANES;
   localparam int WATCHDOG_TOTAL = 400000 * 16 / LANES;
   localparam int SWEEP_OFFSETS = 48;
@@ -199,6 +208,16 @@ module scutum_attn_tb;
   logic [15:0] core_pin_samples = '1;
   logic   engine_off = 1'b0;
 
+  // ring reset pin as the core samples it
+  logic   order_checks = 1'b0;
+  logic [7:0] ring_pin_samples = '0;
+  int     ring_pin_run = 0;
+  logic   control_enabled = 1'b1;
+  logic   ready_expected = 1'b0;
+  logic   core_reset_acted = 1'b0;
+  longint ring_low_north = 0;
+  longint ring_low_west = 0;
+
   // counts that a snapshot must show
   int   expect_blocks = 0;
   int   expect_heads = 0;
@@ -252,6 +271,40 @@ module scutum_attn_tb;
       fail($sformatf("unknown control output: kv_ready %b query_ready %b out_valid %b", kv_ready, query_ready, out_valid));
     end
 
+    // Follow the ring reset pin. The core must use the reset value of
+    // CONTROL from the second or third edge that samples the pin low, which
+    // the port registers show one edge later.
+    if (order_checks) begin
+      if (!ring_pin_samples[2]) begin
+        engine_off = 1'b0;
+      end
+      if (!ring_pin_samples[2] && !ring_pin_samples[3]) begin
+        control_enabled = 1'b1;
+      end
+      if (core_pin_samples[RESET_TO_PORTS - 1] == 1'b0) begin
+        core_reset_acted = 1'b1;
+      end
+
+      // check the control outputs once the internal reset has acted
+      if (core_reset_acted && (^{kv_ready, query_ready, out_valid}) === 1'bx) begin
+        fail($sformatf("unknown control output after the core reset acted: kv_ready %b query_ready %b out_valid %b", kv_ready, query_ready, out_valid));
+      end
+
+      // check that an idle core with the engine enabled is ready
+      if (ready_expected && control_enabled && core_reset_acted && core_pin_samples[RESET_TO_PORTS - 1:0] == '1 && (kv_ready !== 1'b1 || query_ready !== 1'b1)) begin
+        fail($sformatf("kv_ready %b query_ready %b on an idle core with ring_rst_n %0s for %0d core cycles, engine enable should be 1",
+                       kv_ready, query_ready, ring_pin_samples[0] ? "high" : "low", ring_pin_run));
+      end
+
+      // count transfers taken while the ring is in reset
+      if (!ring_rst_n && kv_valid && kv_ready === 1'b1) begin
+        ring_low_north++;
+      end
+      if (!ring_rst_n && query_valid && query_ready === 1'b1) begin
+        ring_low_west++;
+      end
+    end
+
     // check the engine enable
     if (engine_off && (kv_ready !== 1'b0 || query_ready !== 1'b0)) begin
       fail($sformatf("kv_ready %b query_ready %b with CONTROL bit 0 cleared", kv_ready, query_ready));
@@ -322,6 +375,8 @@ module scutum_attn_tb;
     end
 
     core_pin_samples = {core_pin_samples[14:0], core_rst_n};
+    ring_pin_run = (ring_pin_samples[0] == ring_rst_n) ? ring_pin_run + 1 : 1;
+    ring_pin_samples = {ring_pin_samples[6:0], ring_rst_n};
 
     // watch for a stalled run
     idle_cycles++;
@@ -1368,6 +1423,228 @@ module scutum_attn_tb;
     check_snapshot("after the ring reset sweep");
   endtask
 
+  // Write CONTROL bit 0 and wait until the core has it
+  task automatic set_engine(input logic enable);
+    if (enable) begin
+      engine_off = 1'b0;
+    end else begin
+      control_enabled = 1'b0;
+    end
+    u_ring.write_register(ADDRESS_CONTROL, {7'd0, enable});
+    repeat (8) begin
+      @(posedge core_clk);
+    end
+    if (enable) begin
+      control_enabled = 1'b1;
+    end else begin
+      engine_off = 1'b1;
+    end
+  endtask
+
+  // Time of a ring reset edge, in even picoseconds after a core edge so
+  // that it meets neither clock
+  function automatic real phase_delay(input int step);
+    return 0.002 * $rtoi(core_period * 500.0 * (2 * step + 1) / (2 * PHASE_STEPS) + 0.5);
+  endfunction
+
+  // Drop ring_rst_n at one phase of core_clk and raise it at another, after
+  // the ring has sampled it low at RING_RESET_MINIMUM edges
+  task automatic ring_reset_phased(input int fall_step, input int rise_step);
+    @(posedge core_clk);
+    #(phase_delay(fall_step));
+    ring_rst_n = 1'b0;
+    repeat (RING_RESET_MINIMUM) begin
+      @(posedge ring_clk);
+    end
+    @(posedge core_clk);
+    #(phase_delay(rise_step));
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+  endtask
+
+  task automatic test_reset_order();
+    int     id;
+    int     head;
+    int     fall_step;
+    int     rise_step;
+    longint north_before;
+    longint west_before;
+
+    load_case("reset_a", id);
+    if (total_errors() > 0) begin
+      return;
+    end
+    head = 0;
+    for (int h = case_heads[id] - 1; h >= 0; h--) begin
+      if (head_blocks[case_first_head[id] + h][31:0] <= head_blocks[case_first_head[id] + head][31:0]) begin
+        head = h;
+      end
+    end
+
+    // power-up with the core released first
+    note("both resets from time zero at their minimum length, core_rst_n released first");
+    wait (first_reset_done);
+    if (ring_rst_n !== 1'b0) begin
+      fail("ring_rst_n rose before the core ports left reset");
+    end
+    repeat (4) begin
+      @(posedge core_clk);
+    end
+    ready_expected = 1'b0;
+    short_case(id, head);
+    note($sformatf("%0d north beats and %0d query words taken while ring_rst_n was low", ring_low_north, ring_low_west));
+    if (ring_low_north == 0 || ring_low_west == 0) begin
+      fail("the core took no transfer on both ports while the ring was in reset");
+    end
+    check_register(ADDRESS_ID, 8'h5A);
+    check_register(ADDRESS_CONTROL, 8'h01);
+    check_snapshot("after the power-up");
+
+    // Engine enable 0 stands in for the unknown CONTROL of a power-up
+    note("both resets together at their minimum length, core first, CONTROL 0x00 before");
+    set_engine(1'b0);
+    ready_expected = 1'b1;
+    repeat (20) begin
+      @(posedge core_clk);
+    end
+    north_before = ring_low_north;
+    west_before = ring_low_west;
+    @(posedge core_clk);
+    #(core_period * 0.17);
+    core_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    fork
+      begin
+        repeat (CORE_RESET_MINIMUM) begin
+          @(posedge core_clk);
+        end
+        #(core_period * 0.17);
+        core_rst_n = 1'b1;
+      end
+      begin
+        repeat (RING_RESET_MINIMUM) begin
+          @(posedge ring_clk);
+        end
+        #1.0;
+        ring_rst_n = 1'b1;
+        @(posedge ring_clk);
+      end
+      begin
+        wait (core_rst_n === 1'b1);
+        forget_counts();
+        repeat (RESET_TO_PORTS + 4) begin
+          @(posedge core_clk);
+        end
+        if (ring_rst_n !== 1'b0) begin
+          fail("ring_rst_n rose before the core ports left reset");
+        end
+        ready_expected = 1'b0;
+        short_case(id, head);
+      end
+    join
+    if (ring_low_north == north_before || ring_low_west == west_before) begin
+      fail("the core took no transfer on both ports while the ring was in reset");
+    end
+    check_register(ADDRESS_CONTROL, 8'h01);
+
+    // check that CONTROL is followed again
+    note("CONTROL 0x00 with both ports offered for 300 cycles, then 0x01");
+    set_engine(1'b0);
+    fork
+      short_case(id, head);
+      begin
+        repeat (300) begin
+          @(posedge core_clk);
+        end
+        if (!kv_valid || !query_valid) begin
+          fail("the north and west ports were not both offered while the engine was off");
+        end
+        if (north_taken != 0 || west_taken != 0) begin
+          fail($sformatf("%0d north beats and %0d query words taken with CONTROL bit 0 cleared", north_taken, west_taken));
+        end
+        set_engine(1'b1);
+      end
+    join
+    check_snapshot("after the core-first resets");
+
+    // Release the core from 2 cycles ahead of the ring to 3 after it
+    note($sformatf("both resets together, core released %0d to %0d half cycles after the ring, CONTROL 0x00 before",
+                   RELEASE_FIRST, RELEASE_LAST));
+    for (int offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset++) begin
+      set_engine(1'b0);
+      ready_expected = 1'b1;
+      @(posedge ring_clk);
+      #1.0;
+      core_rst_n = 1'b0;
+      ring_rst_n = 1'b0;
+      fork
+        begin
+          #(RING_RESET_MINIMUM * RING_PERIOD);
+          ring_rst_n = 1'b1;
+        end
+        begin
+          #(RING_RESET_MINIMUM * RING_PERIOD + core_period * offset / 2.0);
+          core_rst_n = 1'b1;
+        end
+      join
+      forget_counts();
+      wait_core_running();
+      wait_ring_running();
+      ready_expected = 1'b0;
+      short_case(id, head);
+      check_register(ADDRESS_CONTROL, 8'h01);
+    end
+    check_snapshot("after the release sweep");
+
+    // Step the fall and the rise of a ring reset alone over every phase of
+    // the core synchronizer. The first pass sends traffic from the fifth
+    // core edge of the reset, across the rise. The second keeps the core
+    // idle across the rise, so that engine enable is seen to stay 1.
+    note($sformatf("ring reset alone with its edges at %0d phases over %0d core cycles, CONTROL 0x00 before",
+                   PHASE_STEPS * PHASE_CYCLES, PHASE_CYCLES));
+    north_before = ring_low_north;
+    west_before = ring_low_west;
+    for (int step = 0; step < 2 * PHASE_STEPS * PHASE_CYCLES; step++) begin
+      fall_step = step % (PHASE_STEPS * PHASE_CYCLES);
+      rise_step = (step < PHASE_STEPS * PHASE_CYCLES) ? (5 * fall_step + 3) % (PHASE_STEPS * PHASE_CYCLES)
+                                                      : (7 * fall_step + 11) % (PHASE_STEPS * PHASE_CYCLES);
+      set_engine(1'b0);
+      ready_expected = 1'b1;
+      repeat (8) begin
+        @(posedge core_clk);
+      end
+      fork
+        ring_reset_phased(fall_step, rise_step);
+        begin
+          if (step < PHASE_STEPS * PHASE_CYCLES) begin
+            wait (ring_rst_n === 1'b0);
+            repeat (6) begin
+              @(posedge core_clk);
+            end
+            ready_expected = 1'b0;
+            short_case(id, head);
+          end
+        end
+      join
+      if (step >= PHASE_STEPS * PHASE_CYCLES) begin
+        repeat (8) begin
+          @(posedge core_clk);
+        end
+        ready_expected = 1'b0;
+        short_case(id, head);
+      end
+      check_register(ADDRESS_CONTROL, 8'h01);
+      if (step % 8 == 7) begin
+        note($sformatf("ring reset phase sweep at step %0d", step));
+      end
+    end
+    note($sformatf("%0d north beats and %0d query words taken while ring_rst_n was low", ring_low_north - north_before, ring_low_west - west_before));
+    if (ring_low_north == north_before || ring_low_west == west_before) begin
+      fail("the core took no transfer on both ports during the ring resets alone");
+    end
+    check_snapshot("after the ring reset sweep");
+  endtask
+
   task automatic test_ring();
     int id_arith;
     int id_small;
@@ -1572,8 +1849,10 @@ module scutum_attn_tb;
     join_none
 
     // release both resets from time zero
-    core_reset_cycles = (test_name == "reset_min") ? CORE_RESET_MINIMUM : 12;
-    ring_reset_cycles = (test_name == "reset_min") ? RING_RESET_MINIMUM : 5;
+    core_reset_cycles = (test_name == "reset_min" || test_name == "reset_order") ? CORE_RESET_MINIMUM : 12;
+    ring_reset_cycles = (test_name == "reset_min" || test_name == "reset_order") ? RING_RESET_MINIMUM : 5;
+    order_checks = (test_name == "reset_order");
+    ready_expected = order_checks;
     fork
       begin
         repeat (core_reset_cycles) begin
@@ -1595,7 +1874,9 @@ module scutum_attn_tb;
       end
     join_none
     wait (core_rst_n === 1'b1);
-    wait_ring_running();
+    if (test_name != "reset_order") begin
+      wait_ring_running();
+    end
 
     // Icarus cannot take a string as a case expression
     if (test_name == "workload") begin
@@ -1618,6 +1899,8 @@ module scutum_attn_tb;
       test_reset_ring();
     end else if (test_name == "reset_min") begin
       test_reset_min();
+    end else if (test_name == "reset_order") begin
+      test_reset_order();
     end else if (test_name == "ring") begin
       test_ring();
     end else begin
diff --git a/design.json b/design.json
index 6a38fff..caeadbd 100644
--- a/design.json
+++ b/design.json
@@ -90,6 +91,7 @@
       "+test=reset_core +seed=8",
       "+test=reset_ring +seed=9",
       "+test=reset_min +seed=10",
+      "+test=reset_order +seed=12",
       "+test=ring +seed=11"
     ]
   },
