#!/bin/sh
# Port lane unit simulation (Verilator)
# Set BUILD_DIR to move the build output away from build/unit.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit}
mkdir -p "$build_dir"

echo "compiling the port lane testbench"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module port_lane_tb -Mdir "$build_dir/port_lane" \
  rtl/gray_count_pkg.sv rtl/port_lane.sv rtl/hcs_check.sv rtl/count_sync.sv rtl/sync_2ff.sv \
  rtl/clock_gate.sv tests/common/icg_cell.v \
  tests/unit/port_lane_tb.sv > "$build_dir/port_lane_build.log"

echo "running"
"$build_dir/port_lane/Vport_lane_tb" | tee "$build_dir/port_lane.log"

# Pass only on the closing pass line
grep -q '^PASS port_lane unit test' "$build_dir/port_lane.log"
