#!/usr/bin/env bash
# Four-state reset check in Icarus
#   reset_xcheck.sh              the RTL in rtl/
#   reset_xcheck.sh --selftest   a copy whose input buffer count has lost its reset, which must fail
#   reset_xcheck.sh --netlist ODB the netlist of a layout database
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
if [ "${1:-}" = "--selftest" ]; then
    rtl=build/xcheck/broken_rtl
    rm -rf "$rtl"
    cp -r rtl "$rtl"
    sed -i '/count_q <= 2.d0;/d' "$rtl/tone_ingress.v"
    if cmp -s rtl/tone_ingress.v "$rtl/tone_ingress.v"; then
        echo "xcheck: self-test could not break the copy"
        exit 1
    fi
    if "$0" --run "$rtl"; then
        echo "xcheck: self-test FAILED, the broken copy passed"
        exit 1
    fi
    if ! grep -q "unknown control output" "build/xcheck/run_broken_rtl/sim.log"; then
        echo "xcheck: self-test FAILED, the broken copy did not fail on an unknown output"
        exit 1
    fi
    echo "xcheck: self-test passed, the broken copy was caught"
    exit 0
fi
if [ "${1:-}" = "--run" ]; then
    rtl=$2
fi
if [ "${1:-}" = "--netlist" ]; then
    # Check the netlist of a layout database with cell models from the Liberty
    odb=$2
    work=build/xcheck/netlist
    mkdir -p "$work/design"
    [ -f "$odb" ] || { echo "xcheck: missing $odb"; exit 1; }
    echo "xcheck: writing the netlist of $odb"
    printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$work/design/nprach.v" > "$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; exit 1; }
    lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    python3 scripts/liberty_models.py "$work/design/nprach.v" --out "$work/cells.v" "$lib"/asap7sc7p5t_*_LVT_SS_*.lib* "$lib"/asap7sc7p5t_*_SLVT_SS_*.lib*
    sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/\$display/d' -e '/^ *specify/,/^ *endspecify/d' \
        "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram.v"
    echo "xcheck: compiling the netlist"
    iverilog -g2012 -o "$work/sim" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.v "$work/cells.v" "$work/fakeram.v" "$work/design/nprach.v"
    echo "xcheck: running"
    vvp -n "$work/sim" | tee "$work/sim.log"
    grep -q "^1 passed, 0 failed" "$work/sim.log"
    exit
fi
work=build/xcheck/run_$(basename "$rtl")
mkdir -p "$work"

# Take run-time copies of the kit's models: the ICG under the LVT name, and the SRAM with plain writes
command -v iverilog >/dev/null || { echo "xcheck: iverilog not found"; exit 1; }
sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" -e "/^\s*specify/,/^\s*endspecify/d" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/cells.v"
sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/\$display/d' -e '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram.v"
grep -q "<= wd_in;" "$work/fakeram.v" || { echo "xcheck: could not correct the SRAM model"; exit 1; }

echo "xcheck: compiling $rtl"
iverilog -g2012 -o "$work/sim" -I "$rtl" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.v "$work/cells.v" "$work/fakeram.v" "$rtl"/*.v
echo "xcheck: running"
vvp -n "$work/sim" | tee "$work/sim.log"
grep -q "^1 passed, 0 failed" "$work/sim.log"
