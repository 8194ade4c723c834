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
step "signoff agg_tile" signoff run signoff/agg_tile.toml -j $jobs --out build/signoff/agg_tile --record
step "signoff agg_top" signoff run signoff/agg_top.toml -j $jobs --out build/signoff/agg_top --record

# the project's own checks
for target in scan-shift four-state scan-shift-top four-state-top scan-paths flat-timing layout-checks \
  ir-instances handoff; do
  step $target make $target
done

echo "make signoff: ${#passed[@]} passed (${passed[*]}), ${#failed[@]} failed (${failed[*]})"
[ ${#failed[@]} -eq 0 ]
