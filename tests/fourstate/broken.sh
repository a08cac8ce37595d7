#!/bin/bash
# usage: tests/fourstate/broken.sh [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${1:-build/fourstate_broken}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

# The ring node's in_packet flag loses its reset in a scratch copy of the RTL.
# Left unknown, it makes every nibble that the node passes unknown.
awk '
  /if \(reset\) begin/ { in_reset = 1 }
  in_reset && !done && /^[ \t]*in_packet <= 1.b0;[ \t]*$/ { done = 1; next }
  /end else begin/ { in_reset = 0 }
  { print }
' rtl/ring_node.sv > "$work/rtl/ring_node.sv"
differences=$(diff rtl/ring_node.sv "$work/rtl/ring_node.sv" | grep -c '^<' || true)
if [ "$differences" -ne 1 ]; then
  echo "fourstate broken-reset FAIL: the reset of in_packet was not found in rtl/ring_node.sv"
  exit 1
fi
echo "removed the reset of in_packet from a copy of rtl/ring_node.sv"

set +e
tests/fourstate/run.sh --rtl "$work/rtl" --work "$work" | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] && grep -q "^UNKNOWN ring_out" "$work/run.log"; then
  echo "fourstate broken-reset PASS: the four-state run rejects the copy with ring_out unknown"
  exit 0
fi
echo "fourstate broken-reset FAIL: the missing reset was not detected"
exit 1
