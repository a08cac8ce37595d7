#!/bin/bash
# usage: tests/scan/broken.sh [NETLIST [CHAIN_FILE [WORK_DIR]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/reflection_profiler/6_final.v}
chains=${2:-build/reflection_profiler/scan_chains.txt}
work=${3:-build/scan_sim_broken}
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan broken-chain FAIL: $file not found"; exit 1; }
done
mkdir -p "$work"

# In a scratch copy, the middle flop of chain 6 takes its SI from the net
# that feeds the flop before it, so that flop drops out of the shift path and
# the chain is one stage short with the opposite parity.
chain=6
length=$(awk -v chain=$chain '$1 == "chain" && $2 == chain { print $6 }' "$chains")
[ -n "$length" ] && [ "$length" -ge 3 ] || { echo "scan broken-chain FAIL: chain $chain too short"; exit 1; }
index=$((length / 2))
instance_of() {
  awk -v chain=$chain -v index_=$1 '$1 == "flop" && $2 == chain && $3 == index_ { gsub(/\\/, "", $4); print $4 }' "$chains"
}
skipped=$(instance_of $((index - 1)))
target=$(instance_of $index)

awk -v skipped="\\\\$skipped" -v target="\\\\$target" '
  function block_of(line) {
    if (index(line, " " skipped " ") > 0) return "skipped"
    if (index(line, " " target " ") > 0) return "target"
    return ""
  }
  NR == FNR {
    if (block_of($0) != "") current = block_of($0)
    if (current == "skipped" && match($0, /\.SI\([^)]*\)/)) source = substr($0, RSTART, RLENGTH)
    if ($0 ~ /\);[ \t]*$/) current = ""
    next
  }
  {
    if (block_of($0) != "") current = block_of($0)
    if (current == "target" && source != "" && match($0, /\.SI\([^)]*\)/)) {
      $0 = substr($0, 1, RSTART - 1) source substr($0, RSTART + RLENGTH)
      changed++
    }
    if ($0 ~ /\);[ \t]*$/) current = ""
    print
  }
  END { if (changed != 1) exit 1 }
' "$netlist" "$netlist" > "$work/broken.v" || { echo "scan broken-chain FAIL: could not rewire $target"; exit 1; }
differences=$(diff "$netlist" "$work/broken.v" | grep -c '^>' || true)
[ "$differences" -eq 1 ] || { echo "scan broken-chain FAIL: the copy differs in $differences lines"; exit 1; }
echo "rewired SI of $target (chain $chain, flop $index of $length) to the SI net of $skipped"

set +e
tests/scan/run.sh "$work/broken.v" "$chains" "$work" | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
others=$(grep -cE "^chain [0-9]+ PASS" "$work/run.log" || true)
if [ "$status" -ne 0 ] && grep -qE "^chain $chain FAIL" "$work/run.log" && [ "$others" -eq 15 ]; then
  echo "scan broken-chain PASS: the shift simulation rejects the rewired chain $chain and passes the other 15"
  exit 0
fi
echo "scan broken-chain FAIL: the rewired chain was not singled out"
exit 1
