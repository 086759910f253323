diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,6 +65,7 @@
       "+test=workload",
       "+test=cases +cases=all_disabled,back_to_back,commit_mid_window,core_reset,delays,enable_mid_transmission,enable_mid_window,flush_stalled,full_arbiter_one,full_arbiter_six,metric_clamp,missed_window,reset_mid_window,saturate,workload",
       "+test=registers +pclk_ns=10.7",
+      "+test=saturation +seed=9",
       "+test=windows +seed=2",
       "+test=backpressure +seed=3",
       "+test=core_reset +seed=4",
diff -ruN a/tb/nprach_bench.sv b/tb/nprach_bench.sv
--- a/tb/nprach_bench.sv
+++ b/tb/nprach_bench.sv
@@ -507,10 +507,10 @@
         fail($sformatf("%s: WINDOW_COUNT %0d, expected %0d", what, counters[0], reference.windows & 16'hffff));
       if (counters[1] !== 32'(reference.reports & 16'hffff))
         fail($sformatf("%s: REPORT_COUNT %0d, expected %0d", what, counters[1], reference.reports & 16'hffff));
-      if (counters[2] !== 32'(reference.discards & 16'hffff))
-        fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d", what, counters[2], reference.discards & 16'hffff));
-      if (counters[3] !== 32'(reference.drops & 16'hffff))
-        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, counters[3], reference.drops & 16'hffff));
+      if (counters[2] !== 32'(reference.discards))
+        fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d", what, counters[2], reference.discards));
+      if (counters[3] !== 32'(reference.drops))
+        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", what, counters[3], reference.drops));
       if (counters[4][31:16] !== 16'(candidates))
         fail($sformatf("%s: TRANSFORM_SPAN gives %0d candidates, expected %0d", what, counters[4][31:16], candidates));
       if (candidates > 1 && counters[4][15:0] < 16'((candidates - 1) * CANDIDATE_CYCLES))
diff -ruN a/tb/nprach_reference.sv b/tb/nprach_reference.sv
--- a/tb/nprach_reference.sv
+++ b/tb/nprach_reference.sv
@@ -414,6 +414,15 @@
       expected.delete();
     endfunction
 
+    // Error counts hold at 0xFFFF, as DISCARD_COUNT and DROP_COUNT do from release 1.2
+    function void count_discard();
+      if (discards < 16'hffff) discards++;
+    endfunction
+
+    function void count_drop();
+      if (drops < 16'hffff) drops++;
+    endfunction
+
     function bit adjacent(int a, int b);
       if (a == b) return 1;
       return applied.adjacency[pair_index(a, b)];
@@ -470,18 +479,18 @@
       start = data[61];
 
       if (cell_number >= CELLS || pair > 23 || !applied.enable[cell_number]) begin
-        discards++;
+        count_discard();
         return;
       end
 
       if (!pool_open) begin
         if (last_parity < 0) begin
           last_parity = parity;
-          discards++;
+          count_discard();
           return;
         end
         if (parity == last_parity) begin
-          discards++;
+          count_discard();
           return;
         end
         pool_open = 1;
@@ -496,7 +505,7 @@
       end
 
       if (cell_closed[cell_number]) begin
-        discards++;
+        count_discard();
         return;
       end
 
@@ -515,7 +524,7 @@
         accumulate(cell_number, group, 2 * pair, data[11:0], data[23:12]);
         accumulate(cell_number, group, 2 * pair + 1, data[35:24], data[47:36]);
       end else begin
-        discards++;
+        count_discard();
       end
 
       if (window_end) begin
@@ -593,7 +602,7 @@
               for (int s = SLOTS - 1; s >= 0; s--)
                 if (!slot_valid[s]) free_slot = s;
               if (free_slot < 0) begin
-                drops++;
+                count_drop();
                 dropped_window++;
                 continue;
               end
diff -ruN a/tb/nprach_tb_runs.svh b/tb/nprach_tb_runs.svh
--- a/tb/nprach_tb_runs.svh
+++ b/tb/nprach_tb_runs.svh
@@ -105,6 +105,7 @@
         "workload": run_workload();
         "cases": run_cases();
         "registers": run_registers();
+        "saturation": run_saturation();
         "windows": run_windows();
         "backpressure": run_backpressure();
         "core_reset": run_core_reset();
@@ -507,12 +508,96 @@
       pclk_cycles(4);
       register_expect(STATUS, CORE_CONFIGURED, "after an APB reset alone");
 
-      note("DISCARD_COUNT wraps at 16 bits");
-      beats.delete();
-      for (int n = 0; n < 65600; n++) beats.push_back(Stimulus::make_beat(6 + n % 2, n % 16, n % 24, n % 2, 0, 0));
+      note("DISCARD_COUNT holds at 0xFFFF");
+      discard_beats(65600);
+      check_counters("after 65,600 discarded beats");
+      register_expect(DISCARD_COUNT, 32'hffff, "after 65,600 discarded beats");
+    endtask
+
+    // Beats of cells 6 and 7, which every configuration discards
+    static task automatic discard_beats(input int count);
+      bit [63:0] beats[$];
+      for (int n = 0; n < count; n++) beats.push_back(Stimulus::make_beat(6 + n % 2, n % 16, n % 24, n % 2, 0, 0));
       send(beats);
       clk_cycles(64);
-      check_counters("after 65,600 discarded beats");
+    endtask
+
+    // Error counts held at 0xFFFF until a core reset
+    static task automatic run_saturation();
+      configuration_t value;
+      device_t devices[$];
+      device_t device;
+      bit [63:0] beats[$];
+      int position[6];
+      bit start[6];
+      int window, windows_held;
+
+      watchdog_cycles = 900000;
+      start_checking();
+
+      note("DISCARD_COUNT one below 0xFFFF");
+      discard_beats(65534);
+      check_counters("after 65,534 discarded beats");
+      register_expect(DISCARD_COUNT, 32'hfffe, "after 65,534 discarded beats");
+
+      note("DISCARD_COUNT reaches 0xFFFF and holds");
+      discard_beats(1);
+      check_counters("after 65,535 discarded beats");
+      register_expect(DISCARD_COUNT, 32'hffff, "after 65,535 discarded beats");
+      discard_beats(300);
+      check_counters("after 65,835 discarded beats");
+      register_expect(DISCARD_COUNT, 32'hffff, "after 65,835 discarded beats");
+
+      // Two devices three advances apart on every preamble of every cell, with no adjacency, no tolerance and the
+      // lowest threshold. Their side lobes give each preamble far more than eight detections, and the arbiter
+      // drops the rest, about 2,200 in a window.
+      note("DROP_COUNT reaches 0xFFFF behind full arbiters, while the window and report counts go on");
+      value = Stimulus::random_settings(6'h3f);
+      value.adjacency = 0;
+      value.tolerance = 0;
+      value.threshold = 12'h800;
+      configure(value);
+      set_parity(value.enable, 1);
+      window = 0;
+      windows_held = 0;
+      while (windows_held < 2) begin
+        devices.delete();
+        for (int c = 0; c < CELLS; c++)
+          for (int p = 0; p < 48; p++) begin
+            device.cell_number = 3'(c);
+            device.preamble = 6'(p);
+            device.delay = 5'($urandom_range(31));
+            device.amplitude = 600;
+            devices.push_back(device);
+            device.delay = device.delay + 5'd3;
+            device.amplitude = 1500;
+            devices.push_back(device);
+          end
+        all_positions(position, window);
+        all_starts(start, window == 0);
+        Stimulus::pool_window(settings, 6'h3f, position, start, window % 2, devices, 0, 0, 1, 0, beats);
+        send(beats);
+        note($sformatf("window %0d taken, %0d drops expected", window, reference.drops));
+        if (reference.drops == 16'hffff) windows_held++;
+        window++;
+        if (window == 48) begin
+          fail($sformatf("%0d drops after 48 windows", reference.drops));
+          return;
+        end
+      end
+      settle("full arbiters", 60000);
+      check_counters($sformatf("after %0d windows", window));
+      register_expect(DROP_COUNT, 32'hffff, "behind full arbiters");
+      register_expect(DISCARD_COUNT, 32'hffff, "behind full arbiters");
+
+      note("core reset clears both counts");
+      core_reset(4);
+      wait_sweep();
+      check_counters("after a core reset");
+      register_expect(DISCARD_COUNT, 0, "after a core reset");
+      register_expect(DROP_COUNT, 0, "after a core reset");
+      discard_beats(3);
+      check_counters("three discarded beats after the core reset");
     endtask
 
     // Start a handshake with the core held in reset, then write again at once
diff -ruN a/tests/formal/eco1/arbiter_counter.sv b/tests/formal/eco1/arbiter_counter.sv
--- a/tests/formal/eco1/arbiter_counter.sv
+++ b/tests/formal/eco1/arbiter_counter.sv
@@ -0,0 +1,83 @@
+// Drop count of the arbiter
+
+module arbiter_counter (
+  input wire        clk,
+  input wire        reset,
+  input wire [14:0] cfg_adjacency,
+  input wire [4:0]  cfg_ta_tolerance,
+  input wire        transform_start,
+  input wire        transform_flushed,
+  input wire        detection_valid,
+  input wire [2:0]  detection_cell,
+  input wire [4:0]  detection_ta,
+  input wire [11:0] detection_metric,
+  input wire        profile_done,
+  input wire        profile_last,
+  input wire [5:0]  profile_preamble
+);
+
+  wire [15:0] drop_count;
+
+`ifdef RELEASE
+  release_arbiter arbiter (
+`else
+  arbiter arbiter (
+`endif
+    .clk               (clk),
+    .reset             (reset),
+    .cfg_adjacency     (cfg_adjacency),
+    .cfg_ta_tolerance  (cfg_ta_tolerance),
+    .transform_start   (transform_start),
+    .transform_flushed (transform_flushed),
+    .detection_valid   (detection_valid),
+    .detection_cell    (detection_cell),
+    .detection_ta      (detection_ta),
+    .detection_metric  (detection_metric),
+    .profile_done      (profile_done),
+    .profile_last      (profile_last),
+    .profile_preamble  (profile_preamble),
+    .push              (),
+    .push_data         (),
+    .flush_done        (),
+    .window_done       (),
+    .window_count      (),
+    .report_count      (),
+    .drop_count        (drop_count)
+  );
+
+  // Keep the previous cycle
+  reg        started = 1'b0;
+  reg        reset_before;
+  reg        dropped_before;
+  reg [15:0] count_before;
+
+  always @(posedge clk) begin
+    started <= 1'b1;
+    reset_before <= reset;
+    dropped_before <= arbiter.dropped_q;
+    count_before <= drop_count;
+  end
+
+  // Start in reset, or from any state in the step tasks
+`ifdef FROM_RESET
+  always @* begin
+    if (!started) begin
+      assume (reset);
+    end
+  end
+`endif
+
+  // Clear on reset, hold at 0xFFFF, otherwise add each drop a cycle late
+  always @* begin
+    if (started) begin
+      if (reset_before) begin
+        assert (drop_count == 16'd0);
+      end else if (count_before == 16'hffff) begin
+        assert (drop_count == 16'hffff);
+      end else begin
+        assert (drop_count == count_before + {15'd0, dropped_before});
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tests/formal/eco1/arbiter_miter.sv b/tests/formal/eco1/arbiter_miter.sv
--- a/tests/formal/eco1/arbiter_miter.sv
+++ b/tests/formal/eco1/arbiter_miter.sv
@@ -0,0 +1,148 @@
+// Arbiter of release 1.1 against the patched one
+
+module arbiter_miter (
+  input wire        clk,
+  input wire        reset,
+  input wire [14:0] cfg_adjacency,
+  input wire [4:0]  cfg_ta_tolerance,
+  input wire        transform_start,
+  input wire        transform_flushed,
+  input wire        detection_valid,
+  input wire [2:0]  detection_cell,
+  input wire [4:0]  detection_ta,
+  input wire [11:0] detection_metric,
+  input wire        profile_done,
+  input wire        profile_last,
+  input wire [5:0]  profile_preamble
+);
+
+  // Both copies
+  wire        original_push;
+  wire [63:0] original_push_data;
+  wire        original_flush_done;
+  wire        original_window_done;
+  wire [15:0] original_window_count;
+  wire [15:0] original_report_count;
+  wire [15:0] original_drop_count;
+  wire        patched_push;
+  wire [63:0] patched_push_data;
+  wire        patched_flush_done;
+  wire        patched_window_done;
+  wire [15:0] patched_window_count;
+  wire [15:0] patched_report_count;
+  wire [15:0] patched_drop_count;
+
+  release_arbiter original (
+    .clk               (clk),
+    .reset             (reset),
+    .cfg_adjacency     (cfg_adjacency),
+    .cfg_ta_tolerance  (cfg_ta_tolerance),
+    .transform_start   (transform_start),
+    .transform_flushed (transform_flushed),
+    .detection_valid   (detection_valid),
+    .detection_cell    (detection_cell),
+    .detection_ta      (detection_ta),
+    .detection_metric  (detection_metric),
+    .profile_done      (profile_done),
+    .profile_last      (profile_last),
+    .profile_preamble  (profile_preamble),
+    .push              (original_push),
+    .push_data         (original_push_data),
+    .flush_done        (original_flush_done),
+    .window_done       (original_window_done),
+    .window_count      (original_window_count),
+    .report_count      (original_report_count),
+    .drop_count        (original_drop_count)
+  );
+
+  arbiter patched (
+    .clk               (clk),
+    .reset             (reset),
+    .cfg_adjacency     (cfg_adjacency),
+    .cfg_ta_tolerance  (cfg_ta_tolerance),
+    .transform_start   (transform_start),
+    .transform_flushed (transform_flushed),
+    .detection_valid   (detection_valid),
+    .detection_cell    (detection_cell),
+    .detection_ta      (detection_ta),
+    .detection_metric  (detection_metric),
+    .profile_done      (profile_done),
+    .profile_last      (profile_last),
+    .profile_preamble  (profile_preamble),
+    .push              (patched_push),
+    .push_data         (patched_push_data),
+    .flush_done        (patched_flush_done),
+    .window_done       (patched_window_done),
+    .window_count      (patched_window_count),
+    .report_count      (patched_report_count),
+    .drop_count        (patched_drop_count)
+  );
+
+  // Every register but the count, and the count
+  wire others_equal =
+    original.offer_valid_q == patched.offer_valid_q &&
+    original.offer_end_q == patched.offer_end_q &&
+    original.offer_cell_q == patched.offer_cell_q &&
+    original.offer_ta_q == patched.offer_ta_q &&
+    original.offer_metric_q == patched.offer_metric_q &&
+    original.offer_neighbours_q == patched.offer_neighbours_q &&
+    original.offer_window_q == patched.offer_window_q &&
+    original.offer_preamble_q == patched.offer_preamble_q &&
+    original.valid_q == patched.valid_q &&
+    original.cell_q == patched.cell_q &&
+    original.ta_q == patched.ta_q &&
+    original.metric_q == patched.metric_q &&
+    original.flush_q == patched.flush_q &&
+    original.flush_preamble_q == patched.flush_preamble_q &&
+    original.window_reports_q == patched.window_reports_q &&
+    original.window_drops_q == patched.window_drops_q &&
+    original.dropped_q == patched.dropped_q &&
+    original.push == patched.push &&
+    original.push_data == patched.push_data &&
+    original.flush_done == patched.flush_done &&
+    original.window_done == patched.window_done &&
+    original.window_count == patched.window_count &&
+    original.report_count == patched.report_count;
+  wire count_equal = original.drop_count == patched.drop_count;
+
+  // Start both copies in one state: in reset for the prove tasks, anywhere for the step tasks
+  reg started = 1'b0;
+
+  always @(posedge clk) begin
+    started <= 1'b1;
+  end
+
+  always @* begin
+    if (!started) begin
+`ifdef FROM_RESET
+      assume (reset);
+`endif
+      assume (others_equal && count_equal);
+    end
+  end
+
+  // Keep the patched count below 0xFFFF. OPEN drops this to show that the proof needs it.
+`ifndef OTHERS
+`ifndef OPEN
+  always @* begin
+    assume (patched.drop_count != 16'hffff);
+  end
+`endif
+`endif
+
+  // Outputs and state. OTHERS leaves the count out and needs no assumption on it.
+  always @* begin
+    assert (original_push == patched_push);
+    assert (original_push_data == patched_push_data);
+    assert (original_flush_done == patched_flush_done);
+    assert (original_window_done == patched_window_done);
+    assert (original_window_count == patched_window_count);
+    assert (original_report_count == patched_report_count);
+    assert (others_equal);
+`ifndef OTHERS
+    assert (original_drop_count == patched_drop_count);
+    assert (count_equal);
+`endif
+  end
+
+endmodule
diff -ruN a/tests/formal/eco1/counters.sby b/tests/formal/eco1/counters.sby
--- a/tests/formal/eco1/counters.sby
+++ b/tests/formal/eco1/counters.sby
@@ -0,0 +1,55 @@
+# Error counters of ECO 1
+
+[tasks]
+ingress ingress_unit prove
+ingress_step ingress_unit step
+arbiter arbiter_unit prove
+arbiter_step arbiter_unit step
+ingress_fffe ingress_unit prove fffe fault
+ingress_step_fffe ingress_unit step fffe fault
+ingress_noreset ingress_unit prove noreset fault
+ingress_step_release ingress_unit step release
+arbiter_fffe arbiter_unit prove fffe fault
+arbiter_step_fffe arbiter_unit step fffe fault
+arbiter_noreset arbiter_unit prove noreset fault
+arbiter_step_release arbiter_unit step release
+
+[options]
+prove: mode prove
+prove: depth 4
+step: mode bmc
+step: depth 2
+
+[engines]
+smtbmc z3
+
+[script]
+ingress: read_slang --top ingress_counter -D FROM_RESET tone_ingress.v ingress_counter.sv
+ingress_step: read_slang --top ingress_counter tone_ingress.v ingress_counter.sv
+arbiter: read_slang --top arbiter_counter -D FROM_RESET arbiter.v arbiter_counter.sv
+arbiter_step: read_slang --top arbiter_counter arbiter.v arbiter_counter.sv
+ingress_fffe: read_slang --top ingress_counter -D FROM_RESET tone_ingress.v ingress_counter.sv
+ingress_step_fffe: read_slang --top ingress_counter tone_ingress.v ingress_counter.sv
+ingress_noreset: read_slang --top ingress_counter -D FROM_RESET tone_ingress.v ingress_counter.sv
+ingress_step_release: read_slang --top ingress_counter -D RELEASE release_tone_ingress.v ingress_counter.sv
+arbiter_fffe: read_slang --top arbiter_counter -D FROM_RESET arbiter.v arbiter_counter.sv
+arbiter_step_fffe: read_slang --top arbiter_counter arbiter.v arbiter_counter.sv
+arbiter_noreset: read_slang --top arbiter_counter -D FROM_RESET arbiter.v arbiter_counter.sv
+arbiter_step_release: read_slang --top arbiter_counter -D RELEASE release_arbiter.v arbiter_counter.sv
+ingress_unit: prep -top ingress_counter
+arbiter_unit: prep -top arbiter_counter
+
+# The patched units come from the copy's rtl. The make target writes release 1.1's units,
+# renamed, and the faulty copies into the formal folder beside the copy: fffe saturates at
+# 0xFFFE, and noreset keeps the count through a reset.
+[files]
+~fault: ../../../rtl/tone_ingress.v
+~fault: ../../../rtl/arbiter.v
+fffe: ../../../../formal/sources/fffe/tone_ingress.v
+fffe: ../../../../formal/sources/fffe/arbiter.v
+noreset: ../../../../formal/sources/noreset/tone_ingress.v
+noreset: ../../../../formal/sources/noreset/arbiter.v
+../../../../formal/sources/release/release_tone_ingress.v
+../../../../formal/sources/release/release_arbiter.v
+ingress_counter.sv
+arbiter_counter.sv
diff -ruN a/tests/formal/eco1/equal.sby b/tests/formal/eco1/equal.sby
--- a/tests/formal/eco1/equal.sby
+++ b/tests/formal/eco1/equal.sby
@@ -0,0 +1,79 @@
+# ECO 1 units against release 1.1
+
+[tasks]
+ingress ingress_unit prove
+ingress_step ingress_unit step
+ingress_others ingress_unit prove
+ingress_others_step ingress_unit step
+arbiter arbiter_unit prove
+arbiter_step arbiter_unit step
+arbiter_others arbiter_unit prove
+arbiter_others_step arbiter_unit step
+ingress_fffe ingress_unit prove fffe fault
+ingress_step_fffe ingress_unit step fffe fault
+ingress_step_open ingress_unit step
+ingress_noreset ingress_unit prove noreset fault
+ingress_others_leak ingress_unit prove leak fault
+ingress_others_step_leak ingress_unit step leak fault
+arbiter_fffe arbiter_unit prove fffe fault
+arbiter_step_fffe arbiter_unit step fffe fault
+arbiter_step_open arbiter_unit step
+arbiter_noreset arbiter_unit prove noreset fault
+arbiter_others_leak arbiter_unit prove leak fault
+arbiter_others_step_leak arbiter_unit step leak fault
+
+[options]
+prove: mode prove
+prove: depth 4
+step: mode bmc
+step: depth 2
+
+[engines]
+smtbmc z3
+
+[script]
+ingress: read_slang --top ingress_miter -D FROM_RESET release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_step: read_slang --top ingress_miter release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_others: read_slang --top ingress_miter -D FROM_RESET -D OTHERS release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_others_step: read_slang --top ingress_miter -D OTHERS release_tone_ingress.v tone_ingress.v ingress_miter.sv
+arbiter: read_slang --top arbiter_miter -D FROM_RESET release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_step: read_slang --top arbiter_miter release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_others: read_slang --top arbiter_miter -D FROM_RESET -D OTHERS release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_others_step: read_slang --top arbiter_miter -D OTHERS release_arbiter.v arbiter.v arbiter_miter.sv
+ingress_fffe: read_slang --top ingress_miter -D FROM_RESET release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_step_fffe: read_slang --top ingress_miter release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_step_open: read_slang --top ingress_miter -D OPEN release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_noreset: read_slang --top ingress_miter -D FROM_RESET release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_others_leak: read_slang --top ingress_miter -D FROM_RESET -D OTHERS release_tone_ingress.v tone_ingress.v ingress_miter.sv
+ingress_others_step_leak: read_slang --top ingress_miter -D OTHERS release_tone_ingress.v tone_ingress.v ingress_miter.sv
+arbiter_fffe: read_slang --top arbiter_miter -D FROM_RESET release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_step_fffe: read_slang --top arbiter_miter release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_step_open: read_slang --top arbiter_miter -D OPEN release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_noreset: read_slang --top arbiter_miter -D FROM_RESET release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_others_leak: read_slang --top arbiter_miter -D FROM_RESET -D OTHERS release_arbiter.v arbiter.v arbiter_miter.sv
+arbiter_others_step_leak: read_slang --top arbiter_miter -D OTHERS release_arbiter.v arbiter.v arbiter_miter.sv
+ingress_unit: prep -top ingress_miter
+arbiter_unit: prep -top arbiter_miter
+
+# Read an out-of-range bit as 0 in both copies. A cell number of 6 or 7 indexes past the
+# adjacency bits, and the solver would otherwise give each copy its own value there.
+arbiter_unit: chtype -set $shift t:$shiftx
+arbiter_unit: setundef -zero
+
+# The patched units come from the copy's rtl. The make target writes release 1.1's units,
+# renamed, and the faulty copies into the formal folder beside the copy: fffe saturates at
+# 0xFFFE, noreset keeps the count through a reset, and leak stops taking discarded beats
+# at 0xFFFF (ingress) or holds WINDOW_COUNT at 0xFFFF as well (arbiter).
+[files]
+~fault: ../../../rtl/tone_ingress.v
+~fault: ../../../rtl/arbiter.v
+fffe: ../../../../formal/sources/fffe/tone_ingress.v
+fffe: ../../../../formal/sources/fffe/arbiter.v
+noreset: ../../../../formal/sources/noreset/tone_ingress.v
+noreset: ../../../../formal/sources/noreset/arbiter.v
+leak: ../../../../formal/sources/leak/tone_ingress.v
+leak: ../../../../formal/sources/leak/arbiter.v
+../../../../formal/sources/release/release_tone_ingress.v
+../../../../formal/sources/release/release_arbiter.v
+ingress_miter.sv
+arbiter_miter.sv
diff -ruN a/tests/formal/eco1/ingress_counter.sv b/tests/formal/eco1/ingress_counter.sv
--- a/tests/formal/eco1/ingress_counter.sv
+++ b/tests/formal/eco1/ingress_counter.sv
@@ -0,0 +1,84 @@
+// Discard count of the tone ingress
+
+module ingress_counter (
+  input wire        clk,
+  input wire        reset,
+  input wire        tone_valid,
+  input wire [63:0] tone_data,
+  input wire [5:0]  cell_enable,
+  input wire        config_pending,
+  input wire        flush,
+  input wire [5:0]  pattern_valid,
+  input wire        pattern_initializing,
+  input wire [5:0]  hop_ready,
+  input wire [5:0]  hop_busy,
+  input wire [5:0]  hop_sweeping,
+  input wire        transform_done
+);
+
+  wire [15:0] discard_count;
+
+`ifdef RELEASE
+  release_tone_ingress ingress (
+`else
+  tone_ingress ingress (
+`endif
+    .clk                  (clk),
+    .reset                (reset),
+    .tone_valid           (tone_valid),
+    .tone_ready           (),
+    .tone_data            (tone_data),
+    .cell_enable          (cell_enable),
+    .config_pending       (config_pending),
+    .flush                (flush),
+    .pattern_valid        (pattern_valid),
+    .pattern_initializing (pattern_initializing),
+    .pattern_restart      (),
+    .hop_ready            (hop_ready),
+    .hop_busy             (hop_busy),
+    .hop_sweeping         (hop_sweeping),
+    .beat_valid           (),
+    .beat_data            (),
+    .transform_start      (),
+    .transform_flushed    (),
+    .transform_done       (transform_done),
+    .pool_idle            (),
+    .discard_count        (discard_count)
+  );
+
+  // Keep the previous cycle
+  reg        started = 1'b0;
+  reg        reset_before;
+  reg        discard_before;
+  reg [15:0] count_before;
+
+  always @(posedge clk) begin
+    started <= 1'b1;
+    reset_before <= reset;
+    discard_before <= ingress.discard;
+    count_before <= discard_count;
+  end
+
+  // Start in reset, or from any state in the step tasks
+`ifdef FROM_RESET
+  always @* begin
+    if (!started) begin
+      assume (reset);
+    end
+  end
+`endif
+
+  // Clear on reset, hold at 0xFFFF, otherwise add each discarded beat
+  always @* begin
+    if (started) begin
+      if (reset_before) begin
+        assert (discard_count == 16'd0);
+      end else if (count_before == 16'hffff) begin
+        assert (discard_count == 16'hffff);
+      end else begin
+        assert (discard_count == count_before + {15'd0, discard_before});
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tests/formal/eco1/ingress_miter.sv b/tests/formal/eco1/ingress_miter.sv
--- a/tests/formal/eco1/ingress_miter.sv
+++ b/tests/formal/eco1/ingress_miter.sv
@@ -0,0 +1,147 @@
+// Tone ingress of release 1.1 against the patched one
+
+module ingress_miter (
+  input wire        clk,
+  input wire        reset,
+  input wire        tone_valid,
+  input wire [63:0] tone_data,
+  input wire [5:0]  cell_enable,
+  input wire        config_pending,
+  input wire        flush,
+  input wire [5:0]  pattern_valid,
+  input wire        pattern_initializing,
+  input wire [5:0]  hop_ready,
+  input wire [5:0]  hop_busy,
+  input wire [5:0]  hop_sweeping,
+  input wire        transform_done
+);
+
+  // Both copies
+  wire        original_tone_ready;
+  wire [5:0]  original_pattern_restart;
+  wire [5:0]  original_beat_valid;
+  wire [56:0] original_beat_data;
+  wire        original_transform_start;
+  wire        original_transform_flushed;
+  wire        original_pool_idle;
+  wire [15:0] original_discard_count;
+  wire        patched_tone_ready;
+  wire [5:0]  patched_pattern_restart;
+  wire [5:0]  patched_beat_valid;
+  wire [56:0] patched_beat_data;
+  wire        patched_transform_start;
+  wire        patched_transform_flushed;
+  wire        patched_pool_idle;
+  wire [15:0] patched_discard_count;
+
+  release_tone_ingress original (
+    .clk                  (clk),
+    .reset                (reset),
+    .tone_valid           (tone_valid),
+    .tone_ready           (original_tone_ready),
+    .tone_data            (tone_data),
+    .cell_enable          (cell_enable),
+    .config_pending       (config_pending),
+    .flush                (flush),
+    .pattern_valid        (pattern_valid),
+    .pattern_initializing (pattern_initializing),
+    .pattern_restart      (original_pattern_restart),
+    .hop_ready            (hop_ready),
+    .hop_busy             (hop_busy),
+    .hop_sweeping         (hop_sweeping),
+    .beat_valid           (original_beat_valid),
+    .beat_data            (original_beat_data),
+    .transform_start      (original_transform_start),
+    .transform_flushed    (original_transform_flushed),
+    .transform_done       (transform_done),
+    .pool_idle            (original_pool_idle),
+    .discard_count        (original_discard_count)
+  );
+
+  tone_ingress patched (
+    .clk                  (clk),
+    .reset                (reset),
+    .tone_valid           (tone_valid),
+    .tone_ready           (patched_tone_ready),
+    .tone_data            (tone_data),
+    .cell_enable          (cell_enable),
+    .config_pending       (config_pending),
+    .flush                (flush),
+    .pattern_valid        (pattern_valid),
+    .pattern_initializing (pattern_initializing),
+    .pattern_restart      (patched_pattern_restart),
+    .hop_ready            (hop_ready),
+    .hop_busy             (hop_busy),
+    .hop_sweeping         (hop_sweeping),
+    .beat_valid           (patched_beat_valid),
+    .beat_data            (patched_beat_data),
+    .transform_start      (patched_transform_start),
+    .transform_flushed    (patched_transform_flushed),
+    .transform_done       (transform_done),
+    .pool_idle            (patched_pool_idle),
+    .discard_count        (patched_discard_count)
+  );
+
+  // Every register but the count, and the count
+  wire others_equal =
+    original.entry0_q == patched.entry0_q &&
+    original.entry1_q == patched.entry1_q &&
+    original.write_pointer_q == patched.write_pointer_q &&
+    original.read_pointer_q == patched.read_pointer_q &&
+    original.count_q == patched.count_q &&
+    original.tone_ready_q == patched.tone_ready_q &&
+    original.state_q == patched.state_q &&
+    original.known_q == patched.known_q &&
+    original.last_parity_q == patched.last_parity_q &&
+    original.pool_parity_q == patched.pool_parity_q &&
+    original.closed_q == patched.closed_q &&
+    original.seen_q == patched.seen_q &&
+    original.flushed_q == patched.flushed_q &&
+    original.beat_valid_q == patched.beat_valid_q &&
+    original.restart_q == patched.restart_q &&
+    original.beat_data_q == patched.beat_data_q &&
+    original.transform_start_q == patched.transform_start_q;
+  wire count_equal = original.discard_count_q == patched.discard_count_q;
+
+  // Start both copies in one state: in reset for the prove tasks, anywhere for the step tasks
+  reg started = 1'b0;
+
+  always @(posedge clk) begin
+    started <= 1'b1;
+  end
+
+  always @* begin
+    if (!started) begin
+`ifdef FROM_RESET
+      assume (reset);
+`endif
+      assume (others_equal && count_equal);
+    end
+  end
+
+  // Keep the patched count below 0xFFFF. OPEN drops this to show that the proof needs it.
+`ifndef OTHERS
+`ifndef OPEN
+  always @* begin
+    assume (patched.discard_count_q != 16'hffff);
+  end
+`endif
+`endif
+
+  // Outputs and state. OTHERS leaves the count out and needs no assumption on it.
+  always @* begin
+    assert (original_tone_ready == patched_tone_ready);
+    assert (original_pattern_restart == patched_pattern_restart);
+    assert (original_beat_valid == patched_beat_valid);
+    assert (original_beat_data == patched_beat_data);
+    assert (original_transform_start == patched_transform_start);
+    assert (original_transform_flushed == patched_transform_flushed);
+    assert (original_pool_idle == patched_pool_idle);
+    assert (others_equal);
+`ifndef OTHERS
+    assert (original_discard_count == patched_discard_count);
+    assert (count_equal);
+`endif
+  end
+
+endmodule
diff -ruN a/tests/formal/eco1/sources.sh b/tests/formal/eco1/sources.sh
--- a/tests/formal/eco1/sources.sh
+++ b/tests/formal/eco1/sources.sh
@@ -0,0 +1,50 @@
+#!/usr/bin/env bash
+# Units for the ECO 1 proofs
+set -euo pipefail
+
+release_rtl=$1
+copy_rtl=$2
+out=$3
+
+# Check that only the tone ingress and the arbiter differ from release 1.1
+echo "sources: comparing $copy_rtl with release 1.1's $release_rtl"
+differences=$(diff -rq "$release_rtl" "$copy_rtl" | sed "s|$release_rtl/||; s|$copy_rtl/||" || true)
+expected="Files arbiter.v and arbiter.v differ
+Files tone_ingress.v and tone_ingress.v differ"
+if [ "$differences" != "$expected" ]; then
+  echo "sources: expected only arbiter.v and tone_ingress.v to differ, found:"
+  echo "$differences"
+  exit 1
+fi
+
+rm -rf "$out"
+mkdir -p "$out/release" "$out/fffe" "$out/noreset" "$out/leak"
+
+# Apply one edit that must change exactly one line
+edit() {
+  local source=$1 target=$2 expression=$3
+  sed "$expression" "$source" > "$target"
+  local changed
+  changed=$(diff "$source" "$target" | grep -c '^>' || true)
+  if [ "$changed" != 1 ]; then
+    echo "sources: '$expression' changed $changed lines of $source, expected 1"
+    exit 1
+  fi
+  echo "sources: $target"
+}
+
+# Rename release 1.1's units, so that a miter holds both copies
+edit "$release_rtl/tone_ingress.v" "$out/release/release_tone_ingress.v" 's/^module tone_ingress (/module release_tone_ingress (/'
+edit "$release_rtl/arbiter.v" "$out/release/release_arbiter.v" 's/^module arbiter (/module release_arbiter (/'
+
+# Saturate at 0xFFFE instead
+edit "$copy_rtl/tone_ingress.v" "$out/fffe/tone_ingress.v" "s/discard_count_q != 16'hffff/discard_count_q != 16'hfffe/"
+edit "$copy_rtl/arbiter.v" "$out/fffe/arbiter.v" "s/drop_count != 16'hffff/drop_count != 16'hfffe/"
+
+# Keep the count through a reset
+edit "$copy_rtl/tone_ingress.v" "$out/noreset/tone_ingress.v" "s/discard_count_q <= 16'd0;/discard_count_q <= discard_count_q;/"
+edit "$copy_rtl/arbiter.v" "$out/noreset/arbiter.v" "s/drop_count <= 16'd0;/drop_count <= drop_count;/"
+
+# Let the limit reach other logic: no discard taken at 0xFFFF, and WINDOW_COUNT held too
+edit "$copy_rtl/tone_ingress.v" "$out/leak/tone_ingress.v" "s/assign take = steer | discard;/assign take = steer | (discard \& (discard_count != 16'hffff));/"
+edit "$copy_rtl/arbiter.v" "$out/leak/arbiter.v" "s/window_count <= window_count + 16'd1;/window_count <= window_count + {15'd0, window_count != 16'hffff};/"
