#!/bin/sh
# Scan shift simulation on the small stitched netlists
# Usage: tests/scan_shift/run.sh
# Set BUILD_DIR to move the build output away from build/scan_shift_cases.

set -e
cd "$(dirname "$0")/../.."
build_dir=${BUILD_DIR:-build/scan_shift_cases}
cases=tests/cases/scan_shift
mkdir -p "$build_dir/fixture"
failed=0

# Check that the committed netlists are the generator's
python3 tests/scan_shift/make_fixture.py "$build_dir/fixture"
for file in good.v good.tsv broken_link.v long_chain.v extra_inversion.v missing_chain.tsv; do
  if ! cmp -s "$cases/$file" "$build_dir/fixture/$file"; then
    echo "FAIL $cases/$file differs from make_fixture.py output"
    failed=$((failed + 1))
  fi
done

# Expect the good netlist to pass
echo "case good"
if scripts/scan_shift_sim.sh $cases/good.v $cases/good.tsv "$build_dir/good" > "$build_dir/good.log" 2>&1; then
  echo "  passes as expected"
else
  echo "FAIL good: the simulation failed"
  tail -n 20 "$build_dir/good.log"
  failed=$((failed + 1))
fi

# Expect each broken netlist to fail on its own chain and no other
for case in broken_link:5 long_chain:9 extra_inversion:12; do
  name=${case%:*}
  chain=${case#*:}
  echo "case $name, chain $chain broken"
  if scripts/scan_shift_sim.sh $cases/$name.v $cases/good.tsv "$build_dir/$name" > "$build_dir/$name.log" 2>&1; then
    echo "FAIL $name: the simulation passed"
    failed=$((failed + 1))
  elif grep -Eq "^15 chains passed, 1 failed$" "$build_dir/$name.log" &&
       grep -Eq "^chain +$chain .*FAIL$" "$build_dir/$name.log"; then
    grep -E "^chain +$chain |^  " "$build_dir/$name.log"
  else
    echo "FAIL $name: expected chain $chain alone to fail"
    tail -n 20 "$build_dir/$name.log"
    failed=$((failed + 1))
  fi
done

# Expect a chain list without chain 15 to be refused
echo "case missing_chain"
if scripts/scan_shift_sim.sh $cases/good.v $cases/missing_chain.tsv "$build_dir/missing_chain" > "$build_dir/missing_chain.log" 2>&1; then
  echo "FAIL missing_chain: the simulation passed"
  failed=$((failed + 1))
elif grep -q "chain 15 is not in the chain list" "$build_dir/missing_chain.log"; then
  grep "chain 15 is not in the chain list" "$build_dir/missing_chain.log"
else
  echo "FAIL missing_chain: no report of the missing chain"
  failed=$((failed + 1))
fi

if [ $failed -eq 0 ]; then
  echo "scan shift cases: PASS"
else
  echo "scan shift cases: FAIL ($failed)"
  exit 1
fi
