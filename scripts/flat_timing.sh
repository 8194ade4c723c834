#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/flat_timing
modes=${FLAT_MODES:-func capture shift}
corners=${FLAT_CORNERS:-SS FF TT}
jobs=${FLAT_JOBS:-4}
tile_db=${FLAT_TILE_DB:-build/agg_tile/final.odb}
top_db=${FLAT_TOP_DB:-build/agg_top/final.odb}
tile_spef=${FLAT_TILE_SPEF:-build/agg_tile/final.spef}
top_spef=${FLAT_TOP_SPEF:-build/agg_top/final.spef}
failures=()

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

# inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad sta column; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for mode in $modes; do
  case $mode in
    func | capture | shift) ;;
    *) fail "mode $mode is none of func, capture, shift" ;;
  esac
done
for corner in $corners; do
  case $corner in
    SS | FF | TT) ;;
    *) fail "corner $corner is none of SS, FF, TT" ;;
  esac
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "FLAT_JOBS is $jobs, allowed 1 to 4"
inputs="constraints/agg_top.sdc $tile_spef"
[ -n "${FLAT_TILE_NETLIST:-}" ] && inputs+=" $FLAT_TILE_NETLIST" || inputs+=" $tile_db"
[ -n "${FLAT_TOP_NETLIST:-}" ] && inputs+=" $FLAT_TOP_NETLIST" || inputs+=" $top_db"
[ "$top_spef" = none ] || inputs+=" $top_spef"
for file in $inputs; do
  [ -s $file ] || fail "$file is missing"
done
if [ "$top_spef" = none ]; then
  echo "flat timing: FLAT_TOP_SPEF=none, top nets and tile port nets timed without parasitics (development only)"
fi
rm -rf $work/func $work/capture $work/shift $work/summary.txt
mkdir -p $work

# netlists
# without fill, tap and decap cells
write_netlist() {
  local database=$1
  local netlist=$2
  cat > $work/write_$(basename $netlist .v).tcl <<EOF
read_db $database
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist
EOF
  rm -f $netlist
  openroad -no_init -no_splash -exit $work/write_$(basename $netlist .v).tcl \
    > $work/write_$(basename $netlist .v).log 2>&1
}
pids=()
if [ -z "${FLAT_TILE_NETLIST:-}" ]; then
  FLAT_TILE_NETLIST=$work/agg_tile.v
  write_netlist $tile_db $FLAT_TILE_NETLIST &
  pids+=($!)
fi
if [ -z "${FLAT_TOP_NETLIST:-}" ]; then
  FLAT_TOP_NETLIST=$work/agg_top.v
  write_netlist $top_db $FLAT_TOP_NETLIST &
  pids+=($!)
fi
for pid in ${pids[@]+"${pids[@]}"}; do
  wait $pid || fail "openroad failed writing a netlist, see $work/write_*.log"
done
for netlist in $FLAT_TILE_NETLIST $FLAT_TOP_NETLIST; do
  [ -s $netlist ] || fail "$netlist was not written"
done
grep -q '^module agg_tile ' $FLAT_TILE_NETLIST || fail "$FLAT_TILE_NETLIST has no module agg_tile"
grep -q '^module agg_top ' $FLAT_TOP_NETLIST || fail "$FLAT_TOP_NETLIST has no module agg_top"
export FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF=$tile_spef FLAT_TOP_SPEF=$top_spef

# sessions
# one corner a session, because a session with several corners mixes their clock latencies
session() {
  local results=$work/$1/$2
  mkdir -p $results
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_RESULTS=$results \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $results/sta.log 2>&1 &&
    echo 0 > $results/status || echo $? > $results/status
}
for mode in $modes; do
  for corner in $corners; do
    while [ $(jobs -rp | wc -l) -ge $jobs ]; do
      wait -n || true
    done
    echo "flat timing: $mode $corner"
    session $mode $corner &
  done
done
wait

# reports
# each path gives one line: type (min or max), slack, startpoint, endpoint
paths() {
  awk '/^Startpoint:/ { start = $2 }
       /^Endpoint:/ { end = $2 }
       /^Path Type:/ { type = $3 }
       / slack \((MET|VIOLATED)\)/ { print type, $1, start, end }' "$1"
}
rows=$work/rows.txt
echo "mode corner paths check slack_ps startpoint endpoint" > $rows
figures=$work/figures.txt
echo "mode corner runtime_s peak_memory_mb top_registers tile_registers partially_annotated behind_scan_in_false_path" > $figures
for mode in $modes; do
  for corner in $corners; do
    results=$work/$mode/$corner
    name="$mode $corner"
    if [ "$(cat $results/status 2> /dev/null)" != 0 ] || [ ! -s $results/session.txt ]; then
      failures+=("$name: sta stopped, see $results/sta.log: $(grep -m1 '^Error' $results/sta.log || true)")
      continue
    fi
    warning=$(awk '/^flat: libraries read/ { read = 1; next } read && /^Warning/ { print; exit }' \
      $results/sta.log)
    [ -z "$warning" ] || failures+=("$name: $warning")
    if [ -s $results/check_setup.rpt ]; then
      failures+=("$name: check_setup, $(head -1 $results/check_setup.rpt) see $results/check_setup.rpt")
    fi
    partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers\./\1/p' $results/annotation.rpt)
    [ -n "$partial" ] || failures+=("$name: no annotation count in $results/annotation.rpt")
    if [ "$top_spef" != none ] && [ "${partial:-0}" != 0 ]; then
      failures+=("$name: $partial drivers only partly annotated, see $results/annotation.rpt")
    fi
    read -r _ runtime < <(grep '^runtime_s' $results/session.txt)
    read -r _ memory < <(grep '^peak_memory_mb' $results/session.txt)
    read -r _ top_registers tile_registers < <(grep '^registers' $results/session.txt)
    read -r _ behind < <(grep '^behind_scan_in_false_path' $results/session.txt)
    echo "$mode $corner $runtime $memory $top_registers $tile_registers ${partial:--} ${behind:--}" >> $figures
    for report in setup hold into_tiles out_of_tiles; do
      case $report in
        setup) label=all types=max ;;
        hold) label=all types=min ;;
        into_tiles) label=top_to_tile types="max min" ;;
        out_of_tiles) label=tile_to_top types="max min" ;;
      esac
      for type in $types; do
        check=$([ $type = max ] && echo setup || echo hold)
        line=$(paths $results/$report.rpt | awk -v type=$type '$1 == type && !found { print; found = 1 }')
        if [ -z "$line" ]; then
          failures+=("$name: no $check path in $results/$report.rpt")
          continue
        fi
        read -r _ slack start end <<< "$line"
        echo "$mode $corner $label $check $slack $start $end" >> $rows
        if awk -v slack=$slack 'BEGIN { exit !(slack < 0) }'; then
          failures+=("$name: $label $check slack $slack ps, $start to $end")
        fi
      done
    done
  done
done

# summary
{
  echo "tile netlist $FLAT_TILE_NETLIST, SPEF $tile_spef"
  if [ "$top_spef" = none ]; then
    echo "top netlist $FLAT_TOP_NETLIST, no SPEF: top nets and tile port nets timed without parasitics"
    echo "(FLAT_TOP_SPEF=none, development only)"
  else
    echo "top netlist $FLAT_TOP_NETLIST, SPEF $top_spef"
  fi
  echo
  column -t $rows
  echo
  column -t $figures
  echo
  if [ ${#failures[@]} -eq 0 ]; then
    echo "PASS flat timing: modes $modes, corners $corners"
  else
    printf 'FAIL flat timing: %s\n' "${failures[@]}"
  fi
} > $work/summary.txt
rm -f $rows $figures
cat $work/summary.txt
[ ${#failures[@]} -eq 0 ]
