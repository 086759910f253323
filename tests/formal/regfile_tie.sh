#!/usr/bin/env bash
# Register file tie against the frozen top

set -u

frozen=07304d3
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_TIE_OUT:-$repo/build/formal-tie}

wrong=0
if [ "${1:-}" = wrong ] || [ "${FORMAL_TIE_WRONG:-0}" = 1 ]; then
  wrong=1
  out=$out/wrong
fi

fail() {
  echo "regfile_tie: $1"
  exit 2
}

# Replace one exact string in a file, which must occur exactly once
edit_once() {
  python3 - "$1" "$2" "$3" <<'PY' || fail "edit of $1 did not match exactly once"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

rm -rf "$out/gold" "$out/gate" "$out/regfile_tie_rule_"*
mkdir -p "$out/gold" "$out/gate" || fail "cannot create $out"

# Extract the frozen RTL
echo "== regfile_tie: frozen RTL of $frozen into $out/gold"
files=$(git -C "$repo" ls-tree --name-only "$frozen" rtl/) || fail "cannot list rtl/ of $frozen"
for file in $files; do
  git -C "$repo" show "$frozen:$file" > "$out/gold/$(basename "$file")" || fail "cannot extract $file"
done

# Check that only the top differs from the working tree
echo "== regfile_tie: comparing every other RTL file with the working tree"
if [ "$(cd "$out/gold" && ls)" != "$(cd "$repo/rtl" && ls)" ]; then
  fail "the working tree's rtl/ holds other files than $frozen"
fi
count=0
for file in "$out"/gold/*; do
  name=$(basename "$file")
  [ "$name" = nprach.v ] && continue
  cmp "$file" "$repo/rtl/$name" || fail "$name differs from $frozen"
  count=$((count + 1))
done
echo "   $count files identical"

# Apply the rule to the frozen top. It equals the frozen top whenever lane 0
# writes an even upper entry, which the rule proof below shows.
edit_once "$out/gold/nprach.v" \
  ".write_address (write_address)," \
  ".write_address ({write_address[PORTS*5-1:1], write_address[0] & !write_enable[0]}),"
echo "   rule applied to gold nprach.v"

# Copy the working tree, or the wrong copy tied to 1
cp "$repo"/rtl/* "$out/gate/"
if [ $wrong = 1 ]; then
  edit_once "$out/gate/nprach.v" \
    ".write_address ({write_address[PORTS*5-1:1], 1'b0})," \
    ".write_address ({write_address[PORTS*5-1:1], 1'b1}),"
  echo "   wrong copy: lane 0's upper write address bit 0 tied to 1"
fi
cp "$repo/tests/formal/icg.v" "$repo/tests/formal/sram_macro.v" "$out/"

# Prove the rule on the sequencer and lane 0, with the runs that show it is not vacuous
if [ $wrong = 0 ]; then
  for run in rule:PASS reach:PASS early:FAIL lane_1:FAIL; do
    task=${run%%:*}
    expected=${run#*:}
    echo "== regfile_tie: rule task $task, expecting $expected"
    (cd "$repo/tests/formal" && nice -n 19 sby -f -j 1 --prefix "$out/regfile_tie_rule" regfile_tie_rule.sby "$task") \
      > "$out/regfile_tie_rule_$task.log" 2>&1
    result=$(cut -d' ' -f1 "$out/regfile_tie_rule_$task/status" 2>/dev/null || echo ERROR)
    grep -E "summary: (engine.* returned|Elapsed clock|  reached|  failed assertion)" "$out/regfile_tie_rule_$task.log" \
      | sed 's/^.*\(summary\|engine_0\): /   /'
    echo "   $result"
    [ "$result" = "$expected" ] || fail "rule task $task ended $result"
  done
fi

# Prove the equivalence. Exit with 1 only when equiv_status finds unproven
# cells, so that the wrong copy's run can tell that from any other failure.
echo "== regfile_tie: equivalence, $([ $wrong = 1 ] && echo wrong copy || echo working tree) against the frozen top with the rule"
start=$(date +%s)
(cd "$out" && nice -n 19 yosys -q -l equiv.log -s "$repo/tests/formal/regfile_tie.ys") > /dev/null 2>&1
status=$?
grep -E 'Found [0-9]+ .equiv cells|Proved [0-9]+ previously|Of those cells|ERROR' "$out/equiv.log" | sed 's/^/   /'
echo "   $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  grep -q "unproven .equiv cells in 'equiv_status -assert'" "$out/equiv.log" || fail "yosys stopped before equiv_status, see $out/equiv.log"
  echo "regfile_tie: equivalence FAILED"
  exit 1
fi
echo "regfile_tie: rule and equivalence PASSED"
