#!/bin/sh
# Clock controller simulation on the routed netlist (Icarus Verilog)
# Usage: tests/clock_ctrl/run_netlist.sh [+seed=N] [+patterns=N]
# FINAL_ODB and FINAL_NETLIST name the routed block, and SPEF_SS and SPEF_FF
# the sign-off run's parasitics. BUILD_DIR takes the output, and THREADS sets
# the OpenROAD threads.

set -e
cd "$(dirname "$0")/../.."
results=build/flow/results/asap7/anhinga_dsm/base
odb=${FINAL_ODB:-$results/6_final.odb}
netlist=${FINAL_NETLIST:-$results/6_final.v}
spef_ss=${SPEF_SS:-build/signoff/full/parasitics/SS.spef}
spef_ff=${SPEF_FF:-build/signoff/full/parasitics/FF.spef}
build_dir=${BUILD_DIR:-build/clock_ctrl_netlist}
threads=${THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
fail() {
  echo "$*"
  echo "clock_ctrl_netlist: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
for file in "$odb" "$netlist" "$spef_ss" "$spef_ff"; do
  [ -f "$file" ] || fail "missing input: $file"
done
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)

# Write each corner's delays from the routed database and its parasitics
for corner in SS FF; do
  sdf=$build_dir/anhinga_dsm_$corner.sdf
  if [ "$corner" = SS ]; then spef=$spef_ss; else spef=$spef_ff; fi
  if [ -f "$sdf" ] && [ "$sdf" -nt "$odb" ] && [ "$sdf" -nt "$spef" ] && [ "$sdf" -nt tests/clock_ctrl/write_sdf.tcl ]; then
    echo "keeping $sdf"
    continue
  fi
  echo "writing the $corner delays from $odb and $spef"
  rm -f "$sdf"
  SDF_ODB=$odb SDF_SPEF=$spef SDF_CORNER=$corner SDF_OUT=$sdf.new \
    openroad -exit -no_init -no_splash -threads "$threads" tests/clock_ctrl/write_sdf.tcl \
    > "$build_dir/write_sdf_$corner.log" 2>&1 || fail "write_sdf failed, see $build_dir/write_sdf_$corner.log"
  grep -q '^(DELAYFILE' "$sdf.new" || fail "no SDF written for $corner"
  mv "$sdf.new" "$sdf"
done

# Extract the controllers and their delays
echo "extracting the clock controllers from $netlist"
python3 tests/clock_ctrl/netlist_extract.py "$netlist" "$build_dir" \
  SS="$build_dir/anhinga_dsm_SS.sdf" FF="$build_dir/anhinga_dsm_FF.sdf" \
  > "$build_dir/extract.log" 2>&1 || { cat "$build_dir/extract.log"; fail "extraction failed"; }
grep -v '^  [A-Z]' "$build_dir/extract.log"

# Copy the kit's cell models at a 1 fs precision. Their own 10 ps precision
# rounds every annotated delay, and the rounding adds up along a clock branch.
# Every delay of the models comes from the SDF, so nothing else changes.
echo "copying the kit's cell models at 1 fs precision"
mkdir -p "$build_dir/models"
models=
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  file=$kit/asap7sc7p5t_$model.v
  copy=$build_dir/models/asap7sc7p5t_$model.v
  [ -f "$file" ] || fail "missing kit model: $file"
  sed 's|^`timescale 1ns/10ps$|`timescale 1ns/1fs|' "$file" > "$copy"
  if grep '`timescale' "$copy" | grep -qv '^`timescale 1ns/1fs$'; then
    fail "$file: a timescale other than 1ns/10ps"
  fi
  models="$models $copy"
done

# Compile. The models give one "sorry: ifnone" line for each conditional
# clock path of a clock gate, and a warning for each timing check, which
# Icarus does not run.
echo "compiling"
status=0
iverilog -g2012 -gspecify -ginterconnect -o "$build_dir/clock_ctrl_netlist_tb.vvp" -s clock_ctrl_netlist_tb \
  tests/clock_ctrl/clock_ctrl_netlist_tb.sv "$build_dir/clock_ctrl_netlist.v" $models \
  > "$build_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|Timing checks are not supported' "$build_dir/compile.log" | head -n 40 || true
[ $status -eq 0 ] || fail "iverilog failed with status $status"

# Run each corner with its early and its late delays
failed=0
for corner in SS FF; do
  for column in min max; do
    log=$build_dir/clock_ctrl_netlist_${corner}_$column.log
    echo "running $corner, $column delays"
    status=0
    vvp -n "$build_dir/clock_ctrl_netlist_tb.vvp" $(cat "$build_dir/${corner}_$column.args") "$@" > "$log" 2>&1 || status=$?
    grep -v '^pattern\|^scan mode\|^functional mode\|^seed' "$log" || true
    if [ $status -ne 0 ]; then
      echo "  vvp failed with status $status"
      failed=$((failed + 1))
    elif grep -q 'SDF ERROR\|SDF WARNING' "$log"; then
      echo "  the SDF was not read in full"
      failed=$((failed + 1))
    elif ! tail -n 1 "$log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "clock_ctrl_netlist: PASS"
else
  fail "$failed of 4 runs failed"
fi
