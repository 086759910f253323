#!/usr/bin/env bash
# Four-state reset check in Icarus
#   reset_xcheck.sh              the RTL in rtl/
#   reset_xcheck.sh --selftest   a copy whose input buffer count has lost its reset, which must fail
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
