#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/scan_shift
chain_list=build/agg_tile/scan_chains.txt
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
clock_gate=tb/cells/ICGx1_ASAP7_75t_L.sv
bench=tests/scan_shift_tb.sv
mkdir -p $work

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for file in $chain_list $clock_gate $bench; do
  [ -s $file ] || fail "$file is missing"
done

source scripts/tile_netlist.sh

# chains
# SDFH stores its input inverted and drives it back on QN, so the flop listed as inverted
# holds the scan_in bit inverted and its QN is upright
awk '!/^#/ { count[$1]++; last[$1] = $4 }
     END { for (chain in count) print chain, count[chain], 1 - last[chain] }' $chain_list |
  sort -n > $work/chains.txt
chains=$(wc -l < $work/chains.txt)
listed=$(awk '{ total += $2 } END { print total }' $work/chains.txt)
flops=$(grep -cE '^ *S?DFF?[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[ "$flops" -eq "$listed" ] || fail "$flops flops in $netlist, $listed in $chain_list"

# bench
objects=$work/obj_$name
verilator --binary --timing --timescale 1ns/1ps -j ${NUM_CORES:-8} -Wno-fatal -Wno-lint -Wno-style \
  -Werror-PINMISSING -Werror-WIDTHEXPAND -Werror-WIDTHTRUNC \
  --top-module scan_shift_tb -GCHAINS=$chains -Itests --Mdir $objects \
  $bench $work/cells.v $work/clock_gates.sv "$netlist" > $work/verilator_$name.log 2>&1 ||
  fail "verilator failed, see $work/verilator_$name.log"

# shift
status=0
$objects/Vscan_shift_tb +chains=$work/chains.txt > $work/shift_$name.log 2>&1 || status=$?
grep -E '^(PASS|FAIL) chain' $work/shift_$name.log || true
passed=$(grep -c '^PASS chain' $work/shift_$name.log || true)
if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  fail "$passed of $chains chains shift through $netlist, see $work/shift_$name.log"
fi
echo "PASS scan shift: $chains chains, $listed flops, $netlist"
