#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options]
  --corner NAME          slow or fast; both when not given
  --top-netlist FILE     default build/top/9_final.v
  --slice-netlist FILE   default build/slice/9_final.v
  --top-spef FILE        default build/top/9_final.spef
  --slice-spef FILE      default build/slice/9_final.spef
  --top-signoff DIR      the top's netlist and parasitics from a sign-off folder
  --slice-signoff DIR    the slice's netlist and parasitics from a sign-off folder
  --edit FILE            Tcl sourced after the constraints, for what-if edits
  --no-parasitics        development run on unextracted netlists; never passes
  --out DIR              default build/flat_timing
  --threads N            default 4, shared by the corners
  --cases                rerun each tests/cases/flat_timing_*.tcl, each must fail
CORNER in a parasitics path stands for the corner's name.
EOF
  exit 2
}

corners="slow fast"
top_netlist=build/top/9_final.v
slice_netlist=build/slice/9_final.v
top_spef=build/top/9_final.spef
slice_spef=build/slice/9_final.spef
edit=""
parasitics=1
out=build/flat_timing
cases=0
threads=4
skew_limit_ps=100
unannotated_limit_pct=0.1

while [ $# -gt 0 ]; do
  case $1 in
    --corner) corners=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --top-signoff) top_netlist=$2/layout/final.v; top_spef=$2/parasitics/CORNER.spef; shift 2 ;;
    --slice-signoff) slice_netlist=$2/layout/final.v; slice_spef=$2/parasitics/CORNER.spef; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --no-parasitics) parasitics=0; shift ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --cases) cases=1; shift ;;
    *) usage ;;
  esac
done

# REJECTED CASES
# Each case is an edit of the good inputs that the check must reject, at the
# slow corner, with a FAIL line of its own.
if [ "$cases" -eq 1 ]; then
  options=(--top-netlist "$top_netlist" --slice-netlist "$slice_netlist" --top-spef "$top_spef" --slice-spef "$slice_spef" --threads "$threads")
  [ "$parasitics" -eq 1 ] || options+=(--no-parasitics)
  status=0
  found=0
  for case_file in tests/cases/flat_timing_*.tcl; do
    [ -e "$case_file" ] || continue
    found=1
    name=$(basename "$case_file" .tcl)
    mkdir -p "$out/cases/$name"
    "$0" "${options[@]}" --corner slow --edit "$case_file" --out "$out/cases/$name" > "$out/cases/$name.log" 2>&1
    verdict=$?
    reason=$(grep -m 1 '^FLAT_TIMING FAIL slow' "$out/cases/$name/flat_slow.log")
    if [ "$verdict" -eq 0 ]; then
      echo "$case_file: passed, but must fail"
      status=1
    elif [ -z "$reason" ]; then
      echo "$case_file: did not run, see $out/cases/$name.log"
      status=1
    else
      echo "$case_file: rejected, $reason"
    fi
  done
  if [ "$found" -eq 0 ]; then
    echo "no tests/cases/flat_timing_*.tcl"
    exit 1
  fi
  exit $status
fi

# ONE SESSION A CORNER
# The corners run side by side, on half the threads each.
mkdir -p "$out"
corner_count=$(echo $corners | wc -w)
corner_threads=$((threads / corner_count > 0 ? threads / corner_count : 1))
declare -A session
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "FLAT_TIMING FAIL unknown corner $corner"; exit 2 ;;
  esac
  if [ "$parasitics" -eq 1 ]; then
    corner_top_spef=${top_spef//CORNER/$corner}
    corner_slice_spef=${slice_spef//CORNER/$corner}
  else
    corner_top_spef=""
    corner_slice_spef=""
  fi
  FLAT_CORNER=$corner FLAT_OUT=$out FLAT_EDIT=$edit \
  FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
  FLAT_TOP_SPEF=$corner_top_spef FLAT_SLICE_SPEF=$corner_slice_spef \
  FLAT_SKEW_LIMIT_PS=$skew_limit_ps FLAT_UNANNOTATED_LIMIT_PCT=$unannotated_limit_pct \
    timeout 3600 sta -no_init -no_splash -threads $corner_threads -exit scripts/flat_timing.tcl > "$out/flat_$corner.log" 2>&1 &
  session[$corner]=$!
done

failures=()
for corner in $corners; do
  wait ${session[$corner]}
  status=$?
  log=$out/flat_$corner.log
  grep -E '^(FLAT_|parasitics:|linked |edit:)' "$log"
  if ! grep -q "^FLAT_TIMING $corner MET" "$log"; then
    reason=$(grep -m 1 "^FLAT_TIMING FAIL $corner" "$log" | sed "s/^FLAT_TIMING FAIL //")
    if [ -z "$reason" ]; then
      reason="$corner sta stopped with status $status: $(grep -m 1 -E '^Error' "$log" || tail -n 1 "$log")"
      echo "FLAT_TIMING FAIL $reason"
    fi
    failures+=("$reason")
  elif [ "$status" -ne 0 ]; then
    failures+=("$corner sta exit status $status")
  fi
done

# VERDICT
if [ "$parasitics" -eq 0 ]; then
  failures+=("parasitics missing, development run")
fi
if [ ${#failures[@]} -gt 0 ]; then
  summary=$(printf '%s; ' "${failures[@]}")
  echo "FLAT_TIMING FAIL ${summary%; }"
  exit 1
fi
echo "FLAT_TIMING PASS"
