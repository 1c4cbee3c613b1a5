#!/usr/bin/env bash
# Power estimate of a placed database under the workload
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 ODB OUT_DIR [SDC]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
sdc=$(realpath "${3:-$root/flow/constraints/func.sdc}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
scope=${POWER_SCOPE:-power_bench/tb/dut}
started=$(date +%s)

fail() {
  echo "power_estimate: FAIL: $*" >&2
  exit 1
}

step() {
  echo "power_estimate: $* ($(( $(date +%s) - started )) s)"
}

[ -f "$odb" ] || fail "no database $odb"
[ -d "$platform" ] || fail "no ASAP7 platform under $FLOW_HOME"

# Write the netlist and its connectivity
step "netlist of $odb"
CONNECTIVITY_ODB=$odb CONNECTIVITY_OUT=$out/connectivity.txt CONNECTIVITY_VERILOG=$out/netlist.v \
  openroad -exit -no_init -no_splash -threads 4 "$root/scripts/power_connectivity.tcl" > "$out/netlist.log" 2>&1 \
  || fail "netlist writing failed, see $out/netlist.log"

# Make cell models for every threshold voltage
# The kit's sequential cells are built from UDP tables, which Verilator does not
# read, and their timing checks drive the delayed_ inputs. Each storing UDP
# becomes a named instance of an equivalent module below, each X-check UDP a
# constant 0, and each delayed_ input a copy of its pin. Only the cells' pins
# are traced, since their inner wires would double the build.
step "cell models"
models=$out/models
rm -rf "$models"
mkdir -p "$models"
cat > "$models/udp.v" <<'EOF'
/* verilator tracing_off */
module altos_dff_model (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_sr_0_model (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_latch_model (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
/* verilator tracing_on */
EOF
for vt in R L SL; do
  for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    perl -0pe '
      s/^`ifdef _udp_def.*?^`endif\n//gms;
      s/^\s*specify\b.*?endspecify\n//gms;
      s/(reg notifier;\n\s*)wire ((?:delayed_\w+(?:, )?)+);/$1 . join(" ", map { my $pin = substr($_, 8); "wire $_ = $pin;" } split(m{, }, $2))/ge;
      s/^(\s*)altos_(dff|dff_sr_0|latch) \(/$1 . "altos_$2_model u_udp" . ++$count . " ("/gme;
      s/^(\s*)altos_(?:dff_err|dff_sr_err) \(([^,]+),[^;]*\);/$1assign $2 = 1\x27b0;/gm;
      s/^(module \w+ \([^)]*\);\n(?:\s*(?:output|input)\b[^\n]*\n)+)/$1\/* verilator tracing_off *\/\n/gm;
      s/^endmodule/\/* verilator tracing_on *\/\nendmodule/gm;
      s/_ASAP7_75t_R\b/_ASAP7_75t_'"$vt"'/g;
    ' "$file" > "$models/$(basename "$file" .v)_$vt.v"
  done
done
if grep -qE "^\s*(altos_\w* \(|primitive)" "$models"/*.v; then
  fail "cell models still hold UDPs"
fi
for file in "$models"/asap7*.v; do
  if [ "$(grep -c "reg notifier;" "$file")" != "$(grep -cE "^\s*wire delayed_\w+ = \w+;" "$file")" ]; then
    fail "$file has sequential cells whose delayed_ inputs stay undriven"
  fi
  if [ "$(grep -c "^module" "$file")" != "$(grep -c "tracing_off" "$file")" ]; then
    fail "$file has cells whose inner wires would be traced"
  fi
done

# Make the macro models
# The kit's models OR each write into the old word, so a counter written twice
# would read back wrong. The copies write the whole word, as the macro does.
for macro in fakeram_256x128 fakeram_256x64; do
  perl -pe 's/<= \(wd_in\) \| \(mem\[addr_in\]\);/<= (wd_in);/' "$platform/verilog/$macro.v" > "$models/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$models/$macro.v" || fail "the write of $macro was not corrected"
done

# Bench with the activity dump
cat > "$out/power_bench.sv" <<'EOF'
module power_bench;
  anhinga_dsm_tb tb ();

  initial begin
    $dumpfile("activity.saif");
    $dumpvars(0, tb.dut);
  end
endmodule
EOF

# Leave the macros' memory arrays out of the trace
# A file whose tracing is off hides every instance below its modules, so the
# bench stays traced and the dump takes only the netlist's scope.
memory_line=$(grep -n "reg .* mem \[" "$models/fakeram_256x128.v" | cut -d: -f1)
{
  echo '`verilator_config'
  for macro in fakeram_256x128 fakeram_256x64; do
    echo "tracing_off -file \"$models/$macro.v\" -lines $memory_line-100000"
  done
} > "$out/trace.vlt"

# Translate the bench and the netlist
# Verilator exits before the C++ build, so that the two never hold memory together.
step "verilator"
rm -rf "$out/obj"
verilator --cc --exe --main --timing --trace-saif --trace-underscore --threads 1 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --Mdir "$out/obj" --top-module power_bench -o bench "$out/trace.vlt" \
  "$models"/*.v \
  "$out/netlist.v" "$root/model/anhinga_model.sv" "$root/tb/anhinga_dsm_tb.sv" "$out/power_bench.sv" \
  > "$out/verilator.log" 2>&1 || fail "verilator failed, see $out/verilator.log"

# Compile the simulation
step "C++ build"
make -s -C "$out/obj" -f Vpower_bench.mk -j 4 OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2 \
  > "$out/build.log" 2>&1 || fail "C++ build failed, see $out/build.log"

# Run the workload
step "workload run"
rm -f "$out/activity.saif"
(cd "$out" && ./obj/bench +test=workload > run.log 2>&1) || fail "workload run failed, see $out/run.log"
grep -q "^BENCH PASS" "$out/run.log" || fail "workload run did not pass, see $out/run.log"
[ -s "$out/activity.saif" ] || fail "the workload run wrote no activity"
grep -E "FIGURE|walltime" "$out/run.log" || true

# Repair the dump for the SAIF reader
# Verilator writes a scope whose name holds brackets as "]name" instead of
# "(INSTANCE name", and adds the model package's parameters as a second top
# instance, which the reader refuses. Names keep Verilator's escapes, as the
# database has them.
perl -i -ne '
  s/^\](\S+)$/    (INSTANCE $1/;
  $keep = ($1 eq "'"${scope%%/*}"'") if /^ \(INSTANCE (\S+)/;
  $keep = 1 if /^\)$/;
  print if $keep // 1;
' "$out/activity.saif"

# Analyse the power
step "power analysis on placement parasitics"
POWER_ODB=$odb POWER_SDC=$sdc POWER_SAIF=$out/activity.saif POWER_SCOPE=$scope POWER_OUT=$out \
  openroad -exit -no_init -no_splash -threads 4 "$root/scripts/power_estimate.tcl" > "$out/power.log" 2>&1 \
  || fail "power analysis failed, see $out/power.log: $(grep -m1 -i "error" "$out/power.log" || true)"
grep -q "^annotated:" "$out/power.log" || fail "power analysis ended early, see $out/power.log"
grep -E "^(Group|Sequential|Combinational|Clock|Macro|Pad|Total|annotated)" "$out/power.log"

# Break it down by group and unit
step "breakdown"
python3 "$root/scripts/power_breakdown.py" --connectivity "$out/connectivity.txt" --power "$out/instances.tsv" \
  --activity "$out/pins.tsv" --limits "$root/signoff/anhinga_dsm.limits.toml" ${POWER_REPORT:+--report "$POWER_REPORT"} \
  --source "power estimate of $odb, mode func from $sdc, corner TT, placement parasitics" \
  --source "activity: $scope in the netlist run of +test=workload" \
  --out "$out/breakdown.txt"
step "done"
