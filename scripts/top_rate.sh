#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/top_rate
design=designs/agg_top.json
clock_gate=tb/cells/ICGx1_ASAP7_75t_L.sv
tests="one_group pattern_a pattern_b"
mkdir -p $work

fail() {
  echo "FAIL top rate: $*"
  exit 1
}

for tool in verilator jq; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $design $clock_gate; do
  [ -s $file ] || fail "$file is missing"
done

# bench
# the design and bench files are read from the design description, so this is the bench that
# sign-off builds
files=$(jq -r '.files[], .bench.files[]' $design)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module agg_top_tb --Mdir $work/obj -o agg_top_tb \
  $clock_gate $files > $work/verilator.log 2>&1 ||
  fail "verilator failed, see $work/verilator.log"

# runs
short=""
for test in $tests; do
  log=$work/run_$test.log
  status=0
  $work/obj/agg_top_tb +verilator+seed+1 +test=$test +seed=1 +period_ns=1 > $log 2>&1 || status=$?
  rate=$(awk '$1 == "FIGURE" && $2 == "rows_per_cycle" { print $3 }' $log | tail -n 1)
  verdict=$(grep -v '^- ' $log | grep -v '^$' | tail -n 1)
  printf '%-10s rows_per_cycle %-8s %s\n' $test "${rate:-none}" "$verdict"
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$rate" ] ||
     ! awk -v rate=$rate 'BEGIN { exit !(rate >= 64) }'; then
    short+=" $test"
  fi
done

[ -z "$short" ] || fail "below 64 rows per cycle or no BENCH PASS:$short, see $work/run_*.log"
echo "PASS top rate: 64 rows per cycle in every run"
