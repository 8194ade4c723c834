#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/four_state_top
top_database=${TOP_DB:-build/agg_top/final.odb}
tile_database=${TILE_DB:-build/agg_tile/final.odb}
top_netlist=$work/agg_top.v
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
clock_gate=tb/cells/ICGx1_ASAP7_75t_L.sv
bench=tests/four_state_tb.sv
tiles=8
mkdir -p $work

fail() {
  echo "FAIL four-state top: $*"
  exit 1
}

[ $# -eq 0 ] || fail "no arguments, the databases come from TOP_DB and TILE_DB"
for file in $clock_gate $bench; do
  [ -s $file ] || fail "$file is missing"
done
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

source scripts/tile_netlist.sh

instances=$(grep -cE '^ *agg_tile [A-Za-z0-9_]+ \(' $top_netlist || true)
[ "$instances" -eq $tiles ] || fail "$instances tile instances in $top_netlist, $tiles expected"

# bench
# Icarus keeps four states, so every flop and clock gate latch starts unknown
iverilog -g2012 -I tests -o $work/sim -s four_state_tb -P four_state_tb.TOP=1 \
  $bench $work/cells.v $work/clock_gates.sv "$netlist" $top_netlist > $work/iverilog.log 2>&1 ||
  fail "iverilog failed, see $work/iverilog.log"

# run
status=0
vvp -n $work/sim > $work/run.log 2>&1 || status=$?
grep -vE '^(FATAL|VCD| +Time:|.*\$finish called)' $work/run.log || true
if [ $status -ne 0 ] || ! grep -q '^PASS bench' $work/run.log; then
  fail "unknown or wrong control output on $top_netlist, see $work/run.log"
fi
echo "PASS four-state top: control outputs known after reset, $top_netlist with $tiles tiles of $netlist"
