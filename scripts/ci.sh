#!/bin/bash
# Landing checks: sign-off's function groups with coverage from RTL freeze, the slice through global placement, early constraint checks and the floorplan rules.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

judge() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# PLATFORM COPY
# Made once before the flows start side by side, since both read it.
make --no-print-directory build/platform/lib.done sram-views > "$out/platform.log" 2>&1
judge platform $?

# ROUTE GUARD
# The parser that reads the global router's overflow (flow/top/route_guard.tcl).
openroad -no_init -no_splash -exit tests/route_guard_test.tcl > "$out/route_guard.log" 2>&1
judge route_guard $?

# FUNCTION GROUPS AND SLICE PLACEMENT, SIDE BY SIDE
signoff run signoff/dsa_top.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff_top_function" > "$out/top_function.log" 2>&1 &
top_function=$!
signoff run signoff/dsa_slice.toml --only lock,design,bench,mutants -j 4 --out "$out/signoff_slice_function" > "$out/slice_function.log" 2>&1 &
slice_function=$!
make --no-print-directory ci-slice-place > "$out/slice_place.log" 2>&1 &
slice_place=$!
make --no-print-directory top-synth-early > "$out/top_synth.log" 2>&1 &
top_synth=$!

wait $top_function
judge top_function $?
wait $slice_function
judge slice_function $?
wait $slice_place
judge slice_place $?
wait $top_synth
judge top_synth $?

# SLICE VIEWS FOR THE TOP
# Written from the globally placed slice, so that the top's early check sees
# the slice's pins and arcs.
make --no-print-directory top-views SLICE_ABSTRACT_DB=build/slice/5_1_global_place.odb SLICE_ABSTRACT_SPEF= SLICE_CLOCK_TREE=0 > "$out/slice_views.log" 2>&1
judge slice_views $?

# EARLY CONSTRAINT CHECKS ON EVERY LEVEL
signoff run signoff/dsa_slice.toml --early build/slice/5_1_global_place.odb -j 4 --out "$out/signoff_slice_early" > "$out/slice_early.log" 2>&1 &
slice_early=$!
signoff run signoff/dsa_top.toml --early build/top_early/1_synth.v -j 4 --out "$out/signoff_top_early" > "$out/top_early.log" 2>&1 &
top_early=$!
wait $slice_early
judge slice_early $?
wait $top_early
judge top_early $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
