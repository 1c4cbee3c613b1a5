#!/bin/sh
# Port lane and statistics engine unit simulations (Verilator)
# Set BUILD_DIR to move the build output away from build/unit.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/unit}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$build_dir"

echo "compiling the port lane testbench"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module port_lane_tb -Mdir "$build_dir/port_lane" \
  rtl/gray_count_pkg.sv rtl/port_lane.sv rtl/hcs_check.sv rtl/count_sync.sv rtl/sync_2ff.sv \
  rtl/clock_gate.sv tests/common/icg_cell.v \
  tests/unit/port_lane_tb.sv > "$build_dir/port_lane_build.log"

echo "running"
"$build_dir/port_lane/Vport_lane_tb" | tee "$build_dir/port_lane.log"

# Pass only on the closing pass line, after both tests have run
status=0
grep -q '^PASS port_lane unit test' "$build_dir/port_lane.log" || status=1

# Take the macro models without their specify blocks, and make a write store
# its data. The kit models OR the new word into the old one.
mkdir -p "$build_dir/models"
for macro in fakeram_256x128 fakeram_256x64; do
  if [ ! -f "$kit/$macro.v" ]; then
    echo "missing kit model: $kit/$macro.v"
    exit 1
  fi
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    "$kit/$macro.v" > "$build_dir/models/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build_dir/models/$macro.v"; then
    echo "write of $macro not recognized in the kit model"
    exit 1
  fi
done

echo "compiling the statistics engine testbench"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module stat_engine_tb -Mdir "$build_dir/stat_engine" \
  rtl/clock_gate.sv tests/common/icg_cell.v rtl/sram_256x128.sv rtl/sram_256x64.sv \
  "$build_dir/models/fakeram_256x128.v" "$build_dir/models/fakeram_256x64.v" \
  rtl/stat_bank.sv rtl/stat_engine.sv rtl/packet_engine.sv \
  tests/unit/stat_engine_tb.sv > "$build_dir/stat_engine_build.log"

echo "running"
"$build_dir/stat_engine/Vstat_engine_tb" | tee "$build_dir/stat_engine.log"

grep -q '^PASS$' "$build_dir/stat_engine.log" || status=1
echo "unit tests: $( [ $status -eq 0 ] && echo PASS || echo FAIL )"
exit $status
