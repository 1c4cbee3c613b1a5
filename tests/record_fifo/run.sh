#!/bin/sh
# Record FIFO simulation (Icarus Verilog)
# Usage: tests/record_fifo/run.sh [+seed=N]
# Set BUILD_DIR to move the build output away from build/record_fifo.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/record_fifo}
mkdir -p "$build_dir"

echo "compiling the record FIFO testbench"
iverilog -g2012 -Wall -Wno-timescale -o "$build_dir/record_fifo_tb.vvp" \
  -s record_fifo_tb \
  tests/common/sync_2ff_random.sv \
  tests/common/icg_cell.v \
  rtl/gray_count_pkg.sv \
  rtl/reset_sync.sv \
  rtl/clock_gate.sv \
  rtl/record_fifo.sv \
  tests/record_fifo/record_fifo_tb.sv

echo "running"
vvp -n "$build_dir/record_fifo_tb.vvp" "$@" | tee "$build_dir/record_fifo_tb.log"

# Pass only on a closing line with no failure
tail -n 1 "$build_dir/record_fifo_tb.log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
