#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, log in build/ci/$name.log"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# function checks of both levels, beside the flow
signoff run signoff/agg_tile.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/ci/agg_tile_function > build/ci/agg_tile_function.log 2>&1 &
tile_function=$!
signoff run signoff/agg_top.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/ci/agg_top_function > build/ci/agg_top_function.log 2>&1 &
top_function=$!

# tile flow through global placement, with its design and floorplan checks
make ci-tile > build/ci/agg_tile_flow.log 2>&1
record agg_tile_flow $?

# early sign-off of the placed tile
signoff run signoff/agg_tile.toml --early build/agg_tile/gpl.odb \
  --out build/ci/agg_tile_early > build/ci/agg_tile_early.log 2>&1
record agg_tile_early $?

# the top is synthesized against views of the placed tile and judged early on its netlist
make views VIEW_SOURCE=gpl > build/ci/agg_tile_views.log 2>&1 && make top-synth > build/ci/agg_top_synth.log 2>&1
record agg_top_synth $?
signoff run signoff/agg_top.toml --early build/agg_top/synth.v \
  --out build/ci/agg_top_early > build/ci/agg_top_early.log 2>&1
record agg_top_early $?

wait $tile_function
record agg_tile_function $?
wait $top_function
record agg_top_function $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
