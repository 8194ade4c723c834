#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/scan_shift
chain_list=build/agg_tile/scan_chains.txt
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
clock_gate=tb/cells/ICGx1_ASAP7_75t_L.sv
mkdir -p $work

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for file in $chain_list $clock_gate; do
  [ -s $file ] || fail "$file is missing"
done

# netlist, the one given or else the final one from the routed tile
if [ $# -gt 0 ]; then
  netlist=$1
  name=$(basename "$netlist" .v)
  [ -s "$netlist" ] || fail "$netlist is missing"
else
  netlist=$work/agg_tile.v
  name=final
  [ -s build/agg_tile/final.odb ] || fail "build/agg_tile/final.odb is missing"
  cat > $work/write_netlist.tcl <<EOF
read_db build/agg_tile/final.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist
EOF
  rm -f $netlist
  openroad -no_init -no_splash -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 ||
    fail "openroad failed, see $work/write_netlist.log"
fi

# cell models
# read_liberty gives no model for a clock gate, so every clock gate in the netlist gets the
# hand-written ICGx1 model under its own name; all sizes and flavours share its statetable
masters=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist" | awk '{ print $1 }' | sort -u)
[ -n "$masters" ] || fail "$netlist has no ASAP7 cells"
libraries=""
for flavour in $(sed 's/.*_75t_//' <<< "$masters" | sort -u); do
  case $flavour in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
    *) fail "unknown flavour $flavour" ;;
  esac
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=$(ls $library/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null) ||
      fail "no $group $vt library in $library"
    libraries+=" $files"
  done
done
logic_cells=$(grep -v '^ICG' <<< "$masters" | tr '\n' ' ')
TMPDIR=/tmp yosys -q -l $work/cells.log \
  -p "$(for lib in $libraries; do echo "read_liberty -ignore_miss_func $lib;"; done)
      select $logic_cells
      write_verilog -selected -noattr $work/cells.v" > /dev/null ||
  fail "yosys failed, see $work/cells.log"
: > $work/clock_gates.sv
for master in $(grep '^ICG' <<< "$masters" || true); do
  sed "s/ICGx1_ASAP7_75t_L/$master/" $clock_gate >> $work/clock_gates.sv
done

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
  --top-module scan_shift_tb -GCHAINS=$chains --Mdir $objects \
  tests/scan_shift_tb.sv $work/cells.v $work/clock_gates.sv "$netlist" > $work/verilator_$name.log 2>&1 ||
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
