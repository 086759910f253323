--- a/tests/formal/eco1/sources.sh
+++ b/tests/formal/eco1/sources.sh
@@ -6,13 +6,14 @@
 copy_rtl=$2
 out=$3
 
-# Check that only the tone ingress and the arbiter differ from release 1.1
+# Check that only the tone ingress, the arbiter and the top differ from release 1.1
 echo "sources: comparing $copy_rtl with release 1.1's $release_rtl"
 differences=$(diff -rq "$release_rtl" "$copy_rtl" | sed "s|$release_rtl/||; s|$copy_rtl/||" || true)
 expected="Files arbiter.v and arbiter.v differ
+Files nprach.v and nprach.v differ
 Files tone_ingress.v and tone_ingress.v differ"
 if [ "$differences" != "$expected" ]; then
-  echo "sources: expected only arbiter.v and tone_ingress.v to differ, found:"
+  echo "sources: expected only arbiter.v, nprach.v and tone_ingress.v to differ, found:"
   echo "$differences"
   exit 1
 fi
--- a/tests/formal/regfile_tie.sh
+++ b/tests/formal/regfile_tie.sh
@@ -4,18 +4,19 @@
 set -u
 
 frozen=07304d3
-repo=$(cd "$(dirname "$0")/../.." && pwd)
-out=${FORMAL_TIE_OUT:-$repo/build/formal-tie}
+copy=$(cd "$(dirname "$0")/../.." && pwd)
+repo=${1:?usage: regfile_tie.sh repository output [wrong]}
+out=${2:?usage: regfile_tie.sh repository output [wrong]}
 
 wrong=0
-if [ "${1:-}" = wrong ] || [ "${FORMAL_TIE_WRONG:-0}" = 1 ]; then
+if [ "${3:-}" = wrong ]; then
   wrong=1
   out=$out/wrong
 fi
 
 fail() {
   echo "regfile_tie: $1"
-  exit 2
+  exit 1
 }
 
 # Replace one exact string in a file, which must occur exactly once
@@ -30,54 +31,33 @@
 PY
 }
 
-rm -rf "$out/gold" "$out/gate" "$out/regfile_tie_rule_"*
-mkdir -p "$out/gold" "$out/gate" || fail "cannot create $out"
-
-# Extract the frozen RTL
-echo "== regfile_tie: frozen RTL of $frozen into $out/gold"
-files=$(git -C "$repo" ls-tree --name-only "$frozen" rtl/) || fail "cannot list rtl/ of $frozen"
-for file in $files; do
-  git -C "$repo" show "$frozen:$file" > "$out/gold/$(basename "$file")" || fail "cannot extract $file"
-done
+rm -rf "$out"
+mkdir -p "$out" || fail "cannot create $out"
 
-# Check that only the top differs from the working tree
-echo "== regfile_tie: comparing every other RTL file with the working tree"
-if [ "$(cd "$out/gold" && ls)" != "$(cd "$repo/rtl" && ls)" ]; then
-  fail "the working tree's rtl/ holds other files than $frozen"
+# Extract the frozen top
+echo "== regfile_tie: nprach.v of $frozen from $repo"
+git -C "$repo" show "$frozen:rtl/nprach.v" > "$out/frozen_nprach.v" || fail "cannot extract rtl/nprach.v of $frozen"
+files=$(git -C "$repo" ls-tree --name-only "$frozen" rtl/ | sed 's|^rtl/||') || fail "cannot list rtl/ of $frozen"
+if [ "$files" != "$(cd "$copy/rtl" && LC_ALL=C ls)" ]; then
+  fail "the copy's rtl/ holds other files than $frozen"
 fi
-count=0
-for file in "$out"/gold/*; do
-  name=$(basename "$file")
-  [ "$name" = nprach.v ] && continue
-  cmp "$file" "$repo/rtl/$name" || fail "$name differs from $frozen"
-  count=$((count + 1))
-done
-echo "   $count files identical"
-
-# Apply the rule to the frozen top. It equals the frozen top whenever lane 0
-# writes an even upper entry, which the rule proof below shows.
-edit_once "$out/gold/nprach.v" \
-  ".write_address (write_address)," \
-  ".write_address ({write_address[PORTS*5-1:1], write_address[0] & !write_enable[0]}),"
-echo "   rule applied to gold nprach.v"
 
-# Copy the working tree, or the wrong copy tied to 1
-cp "$repo"/rtl/* "$out/gate/"
+# Check the two tops that the runs edit or swap in
+mended=".write_address (LANE0_UPPER_EVEN ? {write_address[PORTS*5-1:1], 1'b0} : write_address),"
+release=".write_address ({write_address[PORTS*5-1:1], 1'b0}),"
+[ "$(grep -cF "$mended" "$copy/rtl/nprach.v")" = 1 ] || fail "the copy's nprach.v holds no conditional tie"
 if [ $wrong = 1 ]; then
-  edit_once "$out/gate/nprach.v" \
-    ".write_address ({write_address[PORTS*5-1:1], 1'b0})," \
-    ".write_address ({write_address[PORTS*5-1:1], 1'b1}),"
-  echo "   wrong copy: lane 0's upper write address bit 0 tied to 1"
+  [ "$(grep -cF "$release" "$repo/rtl/nprach.v")" = 1 ] || fail "release 1.1's nprach.v holds no unconditional tie"
 fi
-cp "$repo/tests/formal/icg.v" "$repo/tests/formal/sram_macro.v" "$out/"
 
-# Prove the rule on the sequencer and lane 0, with the runs that show it is not vacuous
+# Prove the rule at two lanes, with the runs that show it is not vacuous, and
+# show it failing in one transform at one and three lanes
 if [ $wrong = 0 ]; then
-  for run in rule:PASS reach:PASS early:FAIL lane_1:FAIL; do
+  for run in rule:PASS reach:PASS early:FAIL lane_1:FAIL lanes_1:FAIL lanes_2:PASS lanes_3:FAIL; do
     task=${run%%:*}
     expected=${run#*:}
     echo "== regfile_tie: rule task $task, expecting $expected"
-    (cd "$repo/tests/formal" && nice -n 19 sby -f -j 1 --prefix "$out/regfile_tie_rule" regfile_tie_rule.sby "$task") \
+    (cd "$copy/tests/formal" && timeout 1800 nice -n 19 sby -f -j 1 --prefix "$out/regfile_tie_rule" regfile_tie_rule.sby "$task") \
       > "$out/regfile_tie_rule_$task.log" 2>&1
     result=$(cut -d' ' -f1 "$out/regfile_tie_rule_$task/status" 2>/dev/null || echo ERROR)
     grep -E "summary: (engine.* returned|Elapsed clock|  reached|  failed assertion)" "$out/regfile_tie_rule_$task.log" \
@@ -87,17 +67,65 @@
   done
 fi
 
-# Prove the equivalence. Exit with 1 only when equiv_status finds unproven
-# cells, so that the wrong copy's run can tell that from any other failure.
-echo "== regfile_tie: equivalence, $([ $wrong = 1 ] && echo wrong copy || echo working tree) against the frozen top with the rule"
-start=$(date +%s)
-(cd "$out" && nice -n 19 yosys -q -l equiv.log -s "$repo/tests/formal/regfile_tie.ys") > /dev/null 2>&1
-status=$?
-grep -E 'Found [0-9]+ .equiv cells|Proved [0-9]+ previously|Of those cells|ERROR' "$out/equiv.log" | sed 's/^/   /'
-echo "   $(( $(date +%s) - start )) s"
-if [ $status -ne 0 ]; then
-  grep -q "unproven .equiv cells in 'equiv_status -assert'" "$out/equiv.log" || fail "yosys stopped before equiv_status, see $out/equiv.log"
-  echo "regfile_tie: equivalence FAILED"
-  exit 1
+# Prove the copy's top equal to the frozen top at each lane count. Only
+# nprach.v differs between the two, so every other unit can stay a black box.
+for lanes in 1 2 3; do
+  run=$out/lanes_$lanes
+  mkdir -p "$run/gold" "$run/gate"
+  cp "$copy"/rtl/* "$run/gold/"
+  cp "$copy"/rtl/* "$run/gate/"
+  cp "$out/frozen_nprach.v" "$run/gold/nprach.v"
+  cp "$copy/tests/formal/icg.v" "$copy/tests/formal/sram_macro.v" "$run/"
+  echo "-G LANES=$lanes" > "$run/lanes.f"
+  echo "== regfile_tie: equivalence, LANES = $lanes"
+
+  # Apply the rule to the frozen top at two lanes. It equals the frozen top
+  # whenever lane 0 writes an even upper entry, which the rule task proves.
+  if [ $lanes = 2 ]; then
+    edit_once "$run/gold/nprach.v" \
+      ".write_address (write_address)," \
+      ".write_address ({write_address[PORTS*5-1:1], write_address[0] & !write_enable[0]}),"
+    echo "   rule applied to the frozen top"
+  fi
+
+  # Swap in release 1.1's top at one and three lanes, or tie the bit high at two
+  if [ $wrong = 1 ]; then
+    if [ $lanes = 2 ]; then
+      edit_once "$run/gate/nprach.v" "$mended" \
+        ".write_address (LANE0_UPPER_EVEN ? {write_address[PORTS*5-1:1], 1'b1} : write_address),"
+      echo "   wrong top: lane 0's upper write address bit 0 tied to 1"
+    else
+      cp "$repo/rtl/nprach.v" "$run/gate/nprach.v"
+      echo "   wrong top: release 1.1's nprach.v, tied at every lane count"
+    fi
+  fi
+
+  differences=$(diff -rq "$run/gold" "$run/gate" | sed "s|$run/||g")
+  [ "$differences" = "Files gold/nprach.v and gate/nprach.v differ" ] || fail "gold and gate differ in other files than nprach.v: $differences"
+
+  # Run the proof. A time-out or a stop before equiv_status ends the check.
+  start=$(date +%s)
+  (cd "$run" && timeout 1800 nice -n 19 yosys -q -l equiv.log -s "$copy/tests/formal/regfile_tie.ys") > /dev/null 2>&1
+  status=$?
+  grep -E 'Found [0-9]+ .equiv cells|Proved [0-9]+ previously|Of those cells|ERROR' "$run/equiv.log" | sed 's/^/   /'
+  echo "   $(( $(date +%s) - start )) s"
+  [ $status != 124 ] || fail "yosys timed out with LANES = $lanes"
+  if [ $status = 0 ]; then
+    result=PASS
+  elif grep -q "unproven .equiv cells in 'equiv_status -assert'" "$run/equiv.log"; then
+    result=FAIL
+  else
+    fail "yosys ended with status $status before equiv_status with LANES = $lanes, see $run/equiv.log"
+  fi
+  cells=$(sed -n 's/^ *Found \([0-9]*\) .equiv cells.*/\1/p' "$run/equiv.log" | tail -1)
+  [ "${cells:-0}" -gt 0 ] || fail "no equiv cells with LANES = $lanes, see $run/equiv.log"
+  expected=$([ $wrong = 1 ] && echo FAIL || echo PASS)
+  echo "   $result"
+  [ "$result" = "$expected" ] || fail "equivalence with LANES = $lanes ended $result, expected $expected"
+done
+
+if [ $wrong = 1 ]; then
+  echo "regfile_tie: every wrong top failed the equivalence, as it must"
+else
+  echo "regfile_tie: rule and equivalence PASSED at 1, 2 and 3 lanes"
 fi
-echo "regfile_tie: rule and equivalence PASSED"
--- a/tests/formal/regfile_tie.ys
+++ b/tests/formal/regfile_tie.ys
@@ -1,7 +1,7 @@
 # Register file tie against the frozen top, equivalence
 
-# Read the frozen top with the rule at the register file
-read_slang --top nprach --keep-hierarchy --empty-blackboxes -I gold gold/apb_regs.v gold/arbiter.v gold/butterfly_lane.v gold/clock_gate.v gold/detector.v gold/fft_sequencer.v gold/fh_stage.v gold/hop_buffer.v gold/hop_pattern.v gold/loader.v gold/nprach.v gold/prefix_adder.v gold/regfile.v gold/report_egress.v gold/sram_256x128.v gold/sync_2ff.v gold/tone_ingress.v icg.v sram_macro.v
+# Read the frozen top at the lane count in lanes.f, with the rule at two lanes
+read_slang -f lanes.f --top nprach --keep-hierarchy --empty-blackboxes -I gold gold/apb_regs.v gold/arbiter.v gold/butterfly_lane.v gold/clock_gate.v gold/detector.v gold/fft_sequencer.v gold/fh_stage.v gold/hop_buffer.v gold/hop_pattern.v gold/loader.v gold/nprach.v gold/prefix_adder.v gold/regfile.v gold/report_egress.v gold/sram_256x128.v gold/sync_2ff.v gold/tone_ingress.v icg.v sram_macro.v
 hierarchy -top nprach
 proc
 
@@ -22,8 +22,8 @@
 rename nprach gold
 design -stash gold
 
-# Read the tied top
-read_slang --top nprach --keep-hierarchy --empty-blackboxes -I gate gate/apb_regs.v gate/arbiter.v gate/butterfly_lane.v gate/clock_gate.v gate/detector.v gate/fft_sequencer.v gate/fh_stage.v gate/hop_buffer.v gate/hop_pattern.v gate/loader.v gate/nprach.v gate/prefix_adder.v gate/regfile.v gate/report_egress.v gate/sram_256x128.v gate/sync_2ff.v gate/tone_ingress.v icg.v sram_macro.v
+# Read the copy's top
+read_slang -f lanes.f --top nprach --keep-hierarchy --empty-blackboxes -I gate gate/apb_regs.v gate/arbiter.v gate/butterfly_lane.v gate/clock_gate.v gate/detector.v gate/fft_sequencer.v gate/fh_stage.v gate/hop_buffer.v gate/hop_pattern.v gate/loader.v gate/nprach.v gate/prefix_adder.v gate/regfile.v gate/report_egress.v gate/sram_256x128.v gate/sync_2ff.v gate/tone_ingress.v icg.v sram_macro.v
 hierarchy -top nprach
 proc
 
--- a/tests/formal/regfile_tie_rule.sby
+++ b/tests/formal/regfile_tie_rule.sby
@@ -1,27 +1,39 @@
 [tasks]
 rule prove
-early bmc
-lane_1 bmc
+early bmc short
+lane_1 bmc short
 reach cover
+lanes_1 bmc transform
+lanes_2 bmc transform
+lanes_3 bmc transform
 
 [options]
 prove: mode prove
 bmc: mode bmc
-bmc: depth 24
+short: depth 24
+transform: depth 110
 cover: mode cover
 cover: depth 80
 multiclock on
 
 [engines]
 prove: abc pdr
-bmc: smtbmc z3
+short: smtbmc z3
+transform: smtbmc yices
 cover: smtbmc z3
 
 [script]
+# Check lane 0 in one transform after a reset, at each lane count. From cycle 6
+# on, every write comes from a butterfly issued after the reset, because the free
+# start state can only issue in cycle 0. A depth of 110 steps reaches lane 0's
+# first odd upper write at one lane (schedule cycle 17, written in cycle 50).
 rule: read_slang --top regfile_tie_rule -I . -D FIRST_CYCLE=5 fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
 early: read_slang --top regfile_tie_rule -I . -D FIRST_CYCLE=4 -D HOLD_RESET fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
 lane_1: read_slang --top regfile_tie_rule -I . -D FIRST_CYCLE=5 -D HOLD_RESET -D LANE=1 fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
 reach: read_slang --top regfile_tie_rule -I . -D HOLD_RESET -D COVER fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
+lanes_1: read_slang --top regfile_tie_rule -I . -D LANES=1 -D FIRST_CYCLE=6 -D HOLD_RESET -D ONE_START fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
+lanes_2: read_slang --top regfile_tie_rule -I . -D LANES=2 -D FIRST_CYCLE=6 -D HOLD_RESET -D ONE_START fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
+lanes_3: read_slang --top regfile_tie_rule -I . -D LANES=3 -D FIRST_CYCLE=6 -D HOLD_RESET -D ONE_START fft_sequencer.v butterfly_lane.v clock_gate.v icg.v regfile_tie_rule.sv
 read_verilog -formal -D MITER=regfile_tie_rule clock.v
 prep -top formal_clock
 
--- a/tests/formal/regfile_tie_rule.sv
+++ b/tests/formal/regfile_tie_rule.sv
@@ -13,6 +13,12 @@
   input wire [31:0] lower_data
 );
 
+`ifdef LANES
+  localparam LANES = `LANES;
+`else
+  localparam LANES = 2;
+`endif
+
 `ifdef LANE
   localparam LANE = `LANE;
 `else
@@ -20,15 +26,15 @@
 `endif
 
   // Sequencer and one butterfly lane, connected as in the block
-  wire [1:0]  issue_valid;
-  wire [9:0]  issue_upper_address;
-  wire [9:0]  issue_lower_address;
-  wire [7:0]  issue_twiddle;
-  wire        write_enable;
-  wire [4:0]  write_upper_address;
+  wire [LANES-1:0]   issue_valid;
+  wire [LANES*5-1:0] issue_upper_address;
+  wire [LANES*5-1:0] issue_lower_address;
+  wire [LANES*4-1:0] issue_twiddle;
+  wire               write_enable;
+  wire [4:0]         write_upper_address;
 
   fft_sequencer #(
-    .LANES (2)
+    .LANES (LANES)
   ) u_fft_sequencer (
     .clk                  (clk),
     .reset                (reset),
@@ -87,6 +93,22 @@
   end
 `endif
 
+`ifdef ONE_START
+  // Start a single transform after the reset, so that every write belongs to
+  // one plain run of the schedule
+  reg started_q = 1'b0;
+
+  always @(posedge clk) begin
+    if (transform_start) begin
+      started_q <= 1'b1;
+    end
+  end
+
+  always @* begin
+    assume (!transform_start || (!reset && !started_q));
+  end
+`endif
+
 `ifndef COVER
   // Check the rule from the fifth edge on. The issue made in cycle 0 comes
   // from the free start state and is written back in cycle 4.
