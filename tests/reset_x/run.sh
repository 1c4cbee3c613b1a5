#!/bin/sh
# Four-state reset simulation (Icarus Verilog)
# Usage: tests/reset_x/run.sh [--patch FILE]... [+skip_reset=cw|st|ts]
# Each --patch FILE is applied (patch -p1) to a copy of the RTL, for the fault
# cases in tests/faults/reset_x_*.patch. Set BUILD_DIR to move the build output
# away from build/reset_x.

set -e
cd "$(dirname "$0")/../.."
root=$(pwd)
build_dir=${BUILD_DIR:-build/reset_x}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
  echo "$*"
  echo "reset_x: FAIL"
  exit 1
}

patch_files=
while [ "$1" = "--patch" ]; do
  [ -f "$2" ] || fail "--patch needs a file"
  patch_files="$patch_files $(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  shift 2
done

# Check the tools and the kit models
for tool in iverilog vvp yosys python3 patch; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
cells="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $cells $kit/fakeram_256x128.v $kit/fakeram_256x64.v; do
  [ -f "$file" ] || fail "missing kit model: $file"
done

# Copy the RTL so that a fault patch never touches the checkout
rm -rf "$build_dir"
mkdir -p "$build_dir/src" "$build_dir/models"
build_dir=$(cd "$build_dir" && pwd)
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$rtl_files" ] || fail "no RTL files in design.json"
for file in $rtl_files; do
  mkdir -p "$build_dir/src/$(dirname "$file")"
  cp "$file" "$build_dir/src/$file"
done
for patch_file in $patch_files; do
  echo "applying $patch_file to the RTL copy"
  patch -s -p1 -d "$build_dir/src" < "$patch_file" || fail "patch does not apply"
done

# Take the macro models without their specify blocks, whose path syntax
# neither Icarus nor yosys reads
for macro in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$build_dir/models/$macro.v"
done

# Give the SLVT clock gate its RVT twin's logic, since the kit models only
# the RVT cells
sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" |
  sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_SL/' > "$build_dir/models/icg_slvt.v"
grep -q '^module ICGx2_ASAP7_75t_SL ' "$build_dir/models/icg_slvt.v" || fail "no ICGx2 model in the kit"

# Icarus 13 reads neither the packed arrays indexed in loops of port_lane nor
# the case inside ranges of packet_engine, so yosys elaborates the RTL into
# plain Verilog first (read_slang and proc, no optimization). The kit cells
# and macros stay black boxes there and get their own models below. The same
# session then folds each register's reset into its flop type (opt_dff) and
# writes the netlist that the checks are derived from.
echo "elaborating the RTL with yosys"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
sources=
for file in $rtl_files; do
  sources="$sources $build_dir/src/$file"
done
yosys -q -l "$build_dir/yosys.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
  read_liberty -lib $lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  read_liberty -lib $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  read_verilog -lib $build_dir/models/fakeram_256x128.v $build_dir/models/fakeram_256x64.v
  read_slang --top anhinga_dsm $sources
  hierarchy -top anhinga_dsm
  proc
  write_verilog -noattr $build_dir/anhinga_dsm.v
  opt_clean
  opt_dff
  write_json $build_dir/anhinga_dsm.json" > /dev/null || fail "yosys could not elaborate the RTL"

# Derive the checks: registers that the RTL resets, the Gray counters that
# the st_clk side reads, and the register map of the interface description
echo "deriving the reset checks"
python3 tests/reset_x/checks.py "$build_dir/anhinga_dsm.json" "$build_dir/anhinga_dsm.v" \
  doc/interface.rst design.json "$build_dir" || fail "could not derive the reset checks"

# Compile. The kit's cell models give one "sorry: ifnone" line for each
# conditional clock path, which Icarus ignores without -gspecify.
echo "compiling the reset testbench"
status=0
iverilog -g2012 -Wno-timescale -I "$build_dir" -o "$build_dir/reset_x_tb.vvp" -s reset_x_tb \
  $cells \
  "$build_dir/models/icg_slvt.v" \
  "$build_dir/models/fakeram_256x128.v" \
  "$build_dir/models/fakeram_256x64.v" \
  "$build_dir/anhinga_dsm.v" \
  tests/reset_x/reset_x_tb.sv > "$build_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$build_dir/compile.log" || true
[ $status -eq 0 ] || fail "iverilog failed with status $status"

echo "running"
status=0
vvp -n "$build_dir/reset_x_tb.vvp" "$@" > "$build_dir/reset_x_tb.log" 2>&1 || status=$?
cat "$build_dir/reset_x_tb.log"
[ $status -eq 0 ] || fail "vvp failed with status $status"

# Pass only on a closing line with no failure
if grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build_dir/reset_x_tb.log" | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  echo "reset_x: PASS"
else
  echo "reset_x: FAIL"
  exit 1
fi
