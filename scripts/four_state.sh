#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/four_state
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
clock_gate=tb/cells/ICGx1_ASAP7_75t_L.sv
bench=tests/four_state_tb.sv
mkdir -p $work

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

for file in $clock_gate $bench; do
  [ -s $file ] || fail "$file is missing"
done
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

source scripts/tile_netlist.sh

# bench
# Icarus keeps four states, so every flop and clock gate latch starts unknown
iverilog -g2012 -I tests -o $work/sim_$name -s four_state_tb \
  $bench $work/cells.v $work/clock_gates.sv "$netlist" > $work/iverilog_$name.log 2>&1 ||
  fail "iverilog failed, see $work/iverilog_$name.log"

# run
status=0
vvp -n $work/sim_$name > $work/run_$name.log 2>&1 || status=$?
grep -vE '^(FATAL|VCD| +Time:|.*\$finish called)' $work/run_$name.log || true
if [ $status -ne 0 ] || ! grep -q '^PASS bench' $work/run_$name.log; then
  fail "unknown or wrong control output on $netlist, see $work/run_$name.log"
fi
echo "PASS four-state: control outputs known after reset, $netlist"
