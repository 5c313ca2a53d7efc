#!/bin/bash
# Every level to GDS, sign-off at each level, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# An own check that fails is open when signoff/pending lists its key.
judge() {
  local key=$1
  local status=$2
  local verdict=PASS
  if [ "$status" -ne 0 ]; then
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      verdict=OPEN
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
  fi
  echo "$verdict $key" | tee -a "$summary"
}

# LAYOUT
make --no-print-directory sram-views slice-final top-final handoff > "$out/make.log" 2>&1
judge build $?

# SIGN-OFF
# The slice first, since the top's levels check reads the slice's report.
signoff run signoff/dsa_slice.toml -j 8 --record > "$out/signoff_slice.log" 2>&1
judge signoff_slice $?
signoff run signoff/dsa_top.toml -j 8 --record > "$out/signoff_top.log" 2>&1
judge signoff_top $?

# OWN CHECKS
scripts/run_xcheck.sh > "$out/xcheck.log" 2>&1
judge xcheck $?
python3 scripts/vt_share.py build/slice/9_final.v > "$out/vt_share_slice.log" 2>&1
judge vt_share_slice $?
python3 scripts/vt_share.py build/top/9_final.v > "$out/vt_share_top.log" 2>&1
judge vt_share_top $?
scripts/scan_flush.sh build/slice/9_final.odb build/slice/5_1_global_place.log > "$out/scan_slice.log" 2>&1
judge scan_flush_slice $?

scripts/rtl_lockstep.sh build/slice/9_final.odb > "$out/rtl_lockstep.log" 2>&1
judge rtl_lockstep $?

scripts/scan_flush_top.sh build/top/9_final.odb build/slice/9_final.odb > "$out/scan_top.log" 2>&1
judge scan_flush_top $?
scripts/flat_timing.sh --top-signoff build/signoff/dsa_top --slice-signoff build/signoff/dsa_slice > "$out/flat_timing.log" 2>&1
judge flat_timing $?
python3 scripts/ir_total.py build/signoff/dsa_slice/report.json build/signoff/dsa_top/report.json > "$out/ir_total.log" 2>&1
judge ir_total $?
scripts/idle_power.sh > "$out/idle_power.log" 2>&1
judge idle_power $?

grep -h "SIGNOFF" "$out"/signoff_*.log | tee -a "$summary"
echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
