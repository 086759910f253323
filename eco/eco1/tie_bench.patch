--- /dev/null
+++ b/tests/lanes/run.sh
@@ -0,0 +1,223 @@
+#!/usr/bin/env bash
+# Testbench cases at one and three lanes
+
+set -u
+
+lanes_list="1 3"
+
+# Run every case of the model, delays first. The bench's other runs hold the
+# block to the two-lane cadence of 56 cycles a candidate, so they are left out.
+cases="delays,all_disabled,back_to_back,commit_mid_window,core_reset,enable_mid_transmission,enable_mid_window,flush_stalled,full_arbiter_one,full_arbiter_six,metric_clamp,missed_window,reset_mid_window,saturate,workload"
+while [ $# -gt 0 ]; do
+    case "$1" in
+        --lanes) lanes_list=$2; shift 2 ;;
+        --cases) cases=$2; shift 2 ;;
+        -*) echo "lanes: unknown option $1" >&2; exit 2 ;;
+        *) break ;;
+    esac
+done
+if [ $# -ne 2 ]; then
+    echo "usage: $0 [--lanes \"1 3\"] [--cases NAME,...] SRC OUT" >&2
+    exit 2
+fi
+src=$(cd "$1" && pwd) || { echo "lanes: no source folder $1" >&2; exit 2; }
+mkdir -p "$2" || exit 2
+out=$(cd "$2" && pwd)
+flow_home=${FLOW_HOME:-/opt/orfs/flow}
+build_seconds=${LANES_BUILD_SECONDS:-900}
+run_seconds=${LANES_RUN_SECONDS:-120}
+verilator=${VERILATOR:-verilator}
+
+say() { echo "lanes: $*"; }
+now_ms() { echo $(( $(date +%s%N) / 1000000 )); }
+since() { local ms=$(( $(now_ms) - $1 )); printf '%d.%d' $((ms / 1000)) $((ms % 1000 / 100)); }
+
+for tool in "$verilator" python3 timeout; do
+    command -v "$tool" >/dev/null || { say "$tool not found"; exit 2; }
+done
+[ -f "$src/design.json" ] || { say "no $src/design.json"; exit 2; }
+for name in ${cases//,/ }; do
+    for kind in stim expect; do
+        [ -f "$src/tests/cases/$name.$kind" ] || { say "no case file tests/cases/$name.$kind in $src"; exit 2; }
+    done
+done
+
+# Read the file lists of design.json
+settings=$(python3 - "$src/design.json" <<'PY'
+import json, shlex, sys
+design = json.load(open(sys.argv[1]))
+bench = design["bench"]
+def words(name, values):
+    print(f"{name}=({' '.join(shlex.quote(str(value)) for value in values)})")
+words("rtl_files", design["files"])
+words("rtl_inc", design.get("inc") or [])
+words("bench_files", bench["files"])
+words("bench_inc", bench.get("inc") or [])
+words("bench_defines", [f"{k}={v}" for k, v in (bench.get("defines") or {}).items()] if isinstance(bench.get("defines"), dict) else bench.get("defines") or [])
+words("design_defines", [f"{k}={v}" for k, v in (design.get("defines") or {}).items()] if isinstance(design.get("defines"), dict) else design.get("defines") or [])
+print(f"bench_top={shlex.quote(bench['top'])}")
+print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
+print(f"top={shlex.quote(design['top'])}")
+print(f"period_ns={shlex.quote(format(design['clocks'][0]['period_ns'], 'g'))}")
+PY
+) || { say "cannot read $src/design.json"; exit 2; }
+eval "$settings"
+
+# Take the kit's SRAM model with plain writes, because it ORs each write into the old word
+fakeram="$out/fakeram_256x128.v"
+{
+    printf '`timescale 1ns/1ps\n'
+    sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/\$display/d' -e '/^ *specify/,/^ *endspecify/d' \
+        "$flow_home/platforms/asap7/verilog/fakeram_256x128.v"
+} > "$fakeram" || { say "cannot read the SRAM model under $flow_home"; exit 2; }
+grep -q "<= wd_in;" "$fakeram" || { say "could not correct the SRAM model $fakeram"; exit 2; }
+
+# Model the one kit cell of the RTL, the clock gate, from its Liberty function
+cells="$out/kit_cells.v"
+liberty="$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
+used=$(cd "$src" && cat "${rtl_files[@]}" | sed 's://.*$::' | grep -oE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' | sort -u | tr '\n' ' ')
+if [ "$used" != "ICGx1_ASAP7_75t_L " ]; then
+    say "the RTL uses the kit cells '$used', and this script models only ICGx1_ASAP7_75t_L"
+    exit 2
+fi
+if ! awk '/^ *cell \(ICGx1_ASAP7_75t_L\)/ {found = 1} found && /clock_gating_integrated_cell/ {print; exit}' "$liberty" 2>/dev/null \
+        | grep -q 'latch_posedge_precontrol'; then
+    say "$liberty does not give ICGx1_ASAP7_75t_L as a latch_posedge_precontrol clock gate"
+    exit 2
+fi
+cat > "$cells" <<'VERILOG'
+`timescale 1ns/1ps
+module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
+  reg enabled;
+  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
+  assign GCLK = CLK & enabled;
+endmodule
+VERILOG
+
+# Decode the first three mismatched reports of a run log
+decode() {
+    python3 - "$1" <<'PY'
+import re, sys
+case, shown = "?", 0
+def fields(word):
+    value = int(word, 16)
+    if value >> 63:
+        return f"window end, {value & 0xffff} detections"
+    metric = value & 0xfff
+    metric = (metric - 0x1000 if metric & 0x800 else metric) / 256
+    return (f"window {(value >> 32) & 0xffff} cell {(value >> 23) & 7} preamble {(value >> 17) & 63} "
+            f"TA {(value >> 12) & 31} metric {metric:+.3f}")
+for line in open(sys.argv[1], errors="replace"):
+    if found := re.match(r"cases: case (\w+)$", line.strip()):
+        case = found[1]
+    elif (found := re.search(r": report (\d+) is ([0-9a-f]+), expected ([0-9a-f]+)$", line.strip())) and shown < 3:
+        print(f"lanes:   case {case}, report {found[1]}: {fields(found[2])}; expected {fields(found[3])}")
+        shown += 1
+PY
+}
+
+# Build and run at one lane count
+run_lanes() {
+    local lanes=$1 work="$out/lanes$1" file count start seconds status last result
+    rm -rf "$work" && mkdir -p "$work/src"
+    echo BUILD > "$work/result"
+
+    # Copy the RTL and set the top's lane count, since the bench sets no parameter
+    local copied_files=() copied_inc=() top_file=""
+    for file in "${rtl_inc[@]}"; do
+        mkdir -p "$work/src/$file" && cp -r "$src/$file/." "$work/src/$file/" || { say "LANES=$lanes: cannot copy $file"; return 1; }
+        copied_inc+=("-I$work/src/$file")
+    done
+    for file in "${rtl_files[@]}"; do
+        mkdir -p "$work/src/$(dirname "$file")" && cp "$src/$file" "$work/src/$file" || { say "LANES=$lanes: cannot copy $file"; return 1; }
+        copied_files+=("$work/src/$file")
+        copied_inc+=("-I$work/src/$(dirname "$file")")
+        if grep -Eq "^[[:space:]]*module[[:space:]]+$top\b" "$work/src/$file"; then top_file="$work/src/$file"; fi
+    done
+    [ -n "$top_file" ] && [ "$(basename "$top_file")" = nprach.v ] || { say "LANES=$lanes: no nprach.v defines the top $top"; return 1; }
+    count=$(grep -Ec '^[[:space:]]*parameter LANES = 2[[:space:]]*,?[[:space:]]*$' "$top_file")
+    if [ "$count" != 1 ]; then
+        say "LANES=$lanes: 'parameter LANES = 2' is on $count lines of nprach.v, not one"
+        return 1
+    fi
+    sed -i -E "s/^([[:space:]]*parameter LANES = )2([[:space:]]*,?[[:space:]]*)\$/\1$lanes\2/" "$top_file"
+    count=$(grep -Ec "^[[:space:]]*parameter LANES = $lanes[[:space:]]*,?[[:space:]]*\$" "$top_file")
+    if [ "$count" != 1 ] || [ "$(grep -c 'parameter LANES' "$top_file")" != 1 ]; then
+        say "LANES=$lanes: the edit of nprach.v did not give one 'parameter LANES = $lanes'"
+        return 1
+    fi
+
+    # Build the bench single-threaded
+    local inc=() defines=() bench=()
+    for file in "${bench_inc[@]}"; do inc+=("-I$src/$file"); done
+    for file in "${bench_files[@]}"; do bench+=("$src/$file"); inc+=("-I$src/$(dirname "$file")"); done
+    for file in "${design_defines[@]}" "${bench_defines[@]}"; do defines+=("-D$file"); done
+    say "LANES=$lanes: building the bench ($top_file)"
+    start=$(now_ms)
+    (cd "$src" && timeout "$build_seconds" nice -n 19 "$verilator" --binary --timing --timescale "$timescale" \
+        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
+        -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
+        -j 1 --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
+        --top-module "$bench_top" --Mdir "$work/obj" -o bench \
+        "${copied_inc[@]}" "${inc[@]}" "$cells" "$fakeram" "${copied_files[@]}" "${bench[@]}") > "$work/build.log" 2>&1
+    status=$?
+    seconds=$(since "$start")
+    if [ $status -eq 124 ]; then
+        say "LANES=$lanes: build TIMED OUT after ${build_seconds} s; see $work/build.log"
+        echo TIMEOUT > "$work/result"
+        return 1
+    fi
+    if [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
+        say "LANES=$lanes: build FAILED (exit $status) after $seconds s; see $work/build.log"
+        grep -m 5 '%Error' "$work/build.log" | sed 's/^/lanes:   /'
+        return 1
+    fi
+    say "LANES=$lanes: built in $seconds s"
+
+    # Run the cases from the source folder
+    local args=(+verilator+seed+1 +test=cases "+cases=$cases" "+period_ns=$period_ns")
+    echo "${args[*]}" > "$work/run.args"
+    say "LANES=$lanes: running ${args[*]}"
+    start=$(now_ms)
+    (cd "$src" && timeout "$run_seconds" nice -n 19 "$work/obj/bench" "${args[@]}") 2>&1 | tee "$work/run.log" \
+        | grep --line-buffered -E '^cases: case [a-z_]+' | sed -u 's/^/lanes:   /'
+    status=${PIPESTATUS[0]}
+    seconds=$(since "$start")
+    last=$(grep -v '^[[:space:]]*$' "$work/run.log" | grep -v '^- ' | tail -n 1)
+    if [ $status -eq 124 ]; then
+        result=TIMEOUT
+    elif [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$work/run.log"; then
+        result=PASS
+    elif grep -Eq '^BENCH FAIL .*: report [0-9]+ is [0-9a-fA-Fx]+, expected [0-9a-fA-F]+$' "$work/run.log"; then
+        result=MISMATCH
+    else
+        result=FAIL
+    fi
+    echo "$result" > "$work/result"
+    case $result in
+        PASS) say "LANES=$lanes: run PASSED in $seconds s: $last" ;;
+        TIMEOUT) say "LANES=$lanes: run TIMED OUT after ${run_seconds} s; see $work/run.log" ;;
+        *)
+            say "LANES=$lanes: run FAILED ($result, exit $status) in $seconds s; see $work/run.log"
+            grep -m 8 -E 'BENCH FAIL|%Error|Assertion failed' "$work/run.log" | sed 's/^/lanes:   /'
+            [ "$result" = MISMATCH ] && decode "$work/run.log"
+            [ -n "$last" ] && say "LANES=$lanes: last line: $last"
+            ;;
+    esac
+    [ "$result" = PASS ]
+}
+
+failed=0
+say "source $src, output $out, lanes $lanes_list, cases $cases"
+for lanes in $lanes_list; do
+    case $lanes in 1|2|3) ;; *) say "LANES=$lanes is not 1 to 3"; exit 2 ;; esac
+    run_lanes "$lanes" || failed=$((failed + 1))
+done
+summary=""
+for lanes in $lanes_list; do summary="$summary LANES=$lanes $(cat "$out/lanes$lanes/result")"; done
+say "summary:$summary"
+if [ $failed -gt 0 ]; then
+    say "FAILED at $failed of $(echo $lanes_list | wc -w) lane counts"
+    exit 1
+fi
+say "PASSED at every lane count"
