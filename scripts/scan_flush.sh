#!/usr/bin/env bash
# Scan flush simulation on a netlist from the layout
#   scan_flush.sh ODB CHAIN_ORDER              every chain must flush
#   scan_flush.sh --selftest ODB CHAIN_ORDER   the same with one chain length off by one, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

offset=0
if [ "${1:-}" = "--selftest" ]; then
    offset=1
    shift
fi
odb=$1
order=$2
work=build/scan/run_$offset
mkdir -p "$work"
for file in "$odb" "$order"; do
    [ -f "$file" ] || { echo "scan: missing $file"; exit 1; }
done
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# Write the netlist from the database
echo "scan: writing the netlist of $odb"
cat > "$work/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $work/netlist.v
TCL
openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; exit 1; }

# Model the cells from the Liberty, and the SRAM from the kit's model with plain writes
python3 scripts/liberty_models.py "$work/netlist.v" --out "$work/cells.v" \
    "$lib"/asap7sc7p5t_*_LVT_SS_*.lib* "$lib"/asap7sc7p5t_*_SLVT_SS_*.lib*
sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' -e '/\$display/d' -e '/^ *specify/,/^ *endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram.v"

# Take the chain lengths from the stitch order
python3 - "$order" "$offset" > "$work/scan_chains.vh" <<'PY'
import collections, sys
lengths = collections.Counter()
for line in open(sys.argv[1]):
    if line.strip() and not line.startswith("#"):
        lengths[int(line.split()[0])] += 1
if sorted(lengths) != list(range(16)):
    sys.exit(f"scan: the order names chains {sorted(lengths)}, not 0 to 15")
lengths[3] += int(sys.argv[2])
print(f"localparam SHIFT_CYCLES = {max(lengths.values()) + 64};")
print("function integer chain_length(input integer chain);")
print("  case (chain)")
for chain in range(16):
    print(f"    {chain}: chain_length = {lengths[chain]};")
print("    default: chain_length = 0;")
print("  endcase")
print("endfunction")
PY

echo "scan: compiling"
iverilog -g2012 -o "$work/sim" -I "$work" -s scan_flush_tb tests/scan/scan_flush_tb.v "$work/cells.v" "$work/fakeram.v" "$work/netlist.v"
echo "scan: shifting"
vvp -n "$work/sim" | tee "$work/sim.log"
if [ "$offset" = 1 ]; then
    if grep -q "^0 passed, 1 failed" "$work/sim.log" && grep -q "^scan: chain 3 of" "$work/sim.log"; then
        echo "scan: self-test passed, the wrong length of chain 3 was caught"
        exit 0
    fi
    echo "scan: self-test FAILED"
    exit 1
fi
grep -q "^1 passed, 0 failed" "$work/sim.log"
