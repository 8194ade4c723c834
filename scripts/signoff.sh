#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}
passed=()
failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
}

# layouts of both levels; a level that does not build stops the run
make LEVEL=agg_tile gds views || { echo "FAIL the tile does not build"; exit 1; }
make top-gds || { echo "FAIL the top does not build"; exit 1; }

# the sign-off command at every level, each run's figures written to runs/signoff.csv
# A level passes only on SIGNOFF PASS, because signoff run also exits 0 for SIGNOFF OPEN.
level() {
  local name=$1
  local log=build/signoff/$name.log
  mkdir -p build/signoff
  signoff run signoff/$name.toml -j $jobs --out build/signoff/$name --record 2>&1 | tee $log
  tail -n 1 $log | grep -q '^SIGNOFF PASS '
}

step "signoff agg_tile" level agg_tile
step "signoff agg_top" level agg_top

# the project's own checks
for target in scan-shift four-state scan-shift-top four-state-top scan-paths flat-timing layout-checks \
  ir-instances handoff top-rate; do
  step $target make $target
done

echo "make signoff: ${#passed[@]} passed (${passed[*]}), ${#failed[@]} failed (${failed[*]})"
[ ${#failed[@]} -eq 0 ]
