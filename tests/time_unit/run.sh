#!/bin/sh
# Time unit simulation (Icarus Verilog)
# Usage: tests/time_unit/run.sh [+seed=N]
# Without a seed the testbench runs with seeds 1 to 3.
# Set BUILD_DIR to move the build output away from build/time_unit.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/time_unit}
mkdir -p "$build_dir"

echo "compiling the time unit testbench"
iverilog -g2012 -Wall -Wno-timescale -o "$build_dir/time_unit_tb.vvp" \
  -s time_unit_tb \
  tests/common/sync_2ff_random.sv \
  rtl/gray_count_pkg.sv \
  rtl/reset_sync.sv \
  rtl/time_link.sv \
  rtl/time_unit.sv \
  tests/time_unit/time_unit_tb.sv

if [ $# -gt 0 ]; then
  seeds="$*"
else
  seeds="+seed=1 +seed=2 +seed=3"
fi

# Pass only on a closing line with no failure for every seed
for seed in $seeds; do
  echo "running with $seed"
  log="$build_dir/time_unit_tb.${seed#+}.log"
  vvp -n "$build_dir/time_unit_tb.vvp" "$seed" | tee "$log"
  tail -n 1 "$log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
done
echo "time unit testbench passed"
