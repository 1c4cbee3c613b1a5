#!/bin/sh
# Scan shift simulation of a netlist (Icarus Verilog)
# Usage: scripts/scan_shift_sim.sh NETLIST CHAINS_TSV [OUT_DIR] [+seed=N]
# OUT_DIR defaults to build/scan_shift.

set -e
fail() {
  echo "$*"
  echo "scan_shift: FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift_sim.sh NETLIST CHAINS_TSV [OUT_DIR] [+seed=N]"
netlist=$1
chains=$2
shift 2
out_dir=build/scan_shift
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  out_dir=$1
  shift
fi
scripts=$(cd "$(dirname "$0")" && pwd)

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -f "$netlist" ] || fail "missing netlist: $netlist"
[ -f "$chains" ] || fail "missing chain list: $chains"
mkdir -p "$out_dir"
rm -f "$out_dir/scan_shift_tb.sv" "$out_dir/cells.v" "$out_dir/scan_shift_tb.vvp" "$out_dir/scan_shift.log"

# Check the chain list against the netlist and write the bench
echo "reading $netlist and $chains"
python3 "$scripts/scan_shift_bench.py" "$netlist" "$chains" "$out_dir" || fail "no bench written"

# Compile. The kit's cell models give one "sorry: ifnone" line for each
# conditional clock path, which Icarus ignores without -gspecify.
echo "compiling"
status=0
iverilog -g2012 -Wno-timescale -o "$out_dir/scan_shift_tb.vvp" -s scan_shift_tb \
  "$out_dir/cells.v" "$netlist" "$out_dir/scan_shift_tb.sv" > "$out_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out_dir/compile.log" | head -n 40 || true
[ $status -eq 0 ] || fail "iverilog failed with status $status"

echo "running"
status=0
vvp -n "$out_dir/scan_shift_tb.vvp" "$@" > "$out_dir/scan_shift.log" 2>&1 || status=$?
cat "$out_dir/scan_shift.log"
[ $status -eq 0 ] || fail "vvp failed with status $status"

# Pass only when all 16 chains pass
if grep -Eq '^16 chains passed, 0 failed$' "$out_dir/scan_shift.log"; then
  echo "scan_shift: PASS"
else
  echo "scan_shift: FAIL"
  exit 1
fi
