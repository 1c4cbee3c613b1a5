#!/bin/sh
# Clock controller simulation (Icarus Verilog)
# Usage: tests/clock_ctrl/run.sh [+seed=N] [+patterns=N]
# Set BUILD_DIR to move the build output away from build/clock_ctrl.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/clock_ctrl}
mkdir -p "$build_dir"

echo "compiling the clock controller testbench"
iverilog -g2012 -Wall -Wno-timescale -o "$build_dir/clock_ctrl_tb.vvp" \
  -s clock_ctrl_tb \
  tests/common/icg_cell.v \
  tests/clock_ctrl/asap7_cells.v \
  rtl/sync_2ff.sv \
  rtl/clock_gate.sv \
  rtl/clock_mux.sv \
  rtl/clock_ctrl.sv \
  tests/clock_ctrl/clock_ctrl_tb.sv

echo "running"
vvp -n "$build_dir/clock_ctrl_tb.vvp" "$@" | tee "$build_dir/clock_ctrl_tb.log"

# Pass only on a closing line with no failure
tail -n 1 "$build_dir/clock_ctrl_tb.log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
