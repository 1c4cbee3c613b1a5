#!/bin/sh
# Netlist read-back in Yosys
# usage: views_check_netlist.sh TOP NETLIST PG_NETLIST LIBERTY...

set -e
top=$1
netlist=$2
pg_netlist=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# List the cells as blackboxes
for lib in "$@"; do
  echo "read_liberty -lib -ignore_miss_func $lib"
done > "$work/cells.ys"

# Read a netlist and count its cells
# The kit's Liberty names the supplies only in voltage_map, with no pg_pin, so
# the supply netlist is read with VDD and VSS added to every blackbox. Yosys
# adds no port to a blackbox, which is cleared for that step and set again.
check() {
  name=$1
  file=$2
  supplies=$3
  {
    cat "$work/cells.ys"
    if [ "$supplies" = yes ]; then
      echo "setattr -mod -set supplied 1 =A:blackbox"
      echo "setattr -mod -unset blackbox =A:supplied"
      echo "add -inout VDD 1 A:supplied"
      echo "add -inout VSS 1 A:supplied"
      echo "setattr -mod -set blackbox 1 =A:supplied"
    fi
    echo "read_verilog $file"
    echo "hierarchy -check -top $top"
    echo "tee -o $work/$name.stat stat"
  } > "$work/$name.ys"
  echo "check_netlist: reading $file"
  if ! yosys -q -l "$work/$name.log" -s "$work/$name.ys" >/dev/null 2>&1; then
    grep -E 'ERROR|not part of the design|does not have a port' "$work/$name.log" | head -5
    echo "check_netlist: FAIL, $file does not read against the cells"
    exit 1
  fi
  cells=$(awk '/^ +[0-9]+ +[0-9.]* *cells$/ {print $1; exit} /Number of cells:/ {print $NF; exit}' "$work/$name.stat")
  if [ -z "$cells" ]; then
    echo "check_netlist: FAIL, no cell count in the statistics of $file"
    exit 1
  fi
  echo "check_netlist: $file: $cells cells, every one a known cell"
  eval "${name}_cells=$cells"
}

check plain "$netlist" no
check supplies "$pg_netlist" yes

# Compare the two netlists
if [ "$plain_cells" != "$supplies_cells" ]; then
  echo "check_netlist: FAIL, $plain_cells cells without supplies and $supplies_cells with them"
  exit 1
fi
echo "check_netlist: PASS"
