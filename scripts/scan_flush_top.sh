#!/bin/bash
# Scan flush of every chain of the placed top, with the placed slice netlist in each slice instance.
set -uo pipefail
cd "$(dirname "$0")/.."

top_design=${1:-build/top/5_place.odb}
slice_design=${2:-build/slice/5_place.odb}
top_chains=${3:-build/top/scan_chains.rpt}
slice_chains=${4:-build/slice/5_1_global_place.log}
out=${SCAN_OUT:-build/scan_top}
time_limit=${SCAN_TIME_LIMIT:-3600}
mkdir -p "$out"

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# NETLISTS
# A database gives its netlist through OpenROAD, a Verilog file is taken as it is.
netlist_of() {
  local design=$1
  local netlist=$2
  [ -f "$design" ] || fail "no $design"
  case $design in
    *.odb)
      printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$design" "$netlist" > "$netlist.tcl"
      openroad -no_init -no_splash -threads 2 -exit "$netlist.tcl" > "$netlist.log" 2>&1 || fail "netlist of $design (see $netlist.log)"
      [ -s "$netlist" ] || fail "empty netlist of $design"
      ;;
    *.v)
      cp "$design" "$netlist"
      ;;
    *)
      fail "$design is neither a database nor a netlist"
      ;;
  esac
}
netlist_of "$top_design" "$out/dsa_top_netlist.v"
netlist_of "$slice_design" "$out/dsa_slice_netlist.v"
grep -q '^module dsa_top' "$out/dsa_top_netlist.v" || fail "no dsa_top in $top_design"
grep -q '^module dsa_slice' "$out/dsa_slice_netlist.v" || fail "no dsa_slice in $slice_design"
[ "$(grep -c '^ *dsa_slice ' "$out/dsa_top_netlist.v")" -eq 4 ] || fail "$top_design does not hold four dsa_slice instances"

# CELL MODELS
# Two changes to the run-time copy. The scan flops get a 10 ps
# clock-to-output, because with every other delay at zero a flop behind a
# clock gate could take a bit launched by an ungated flop at the same edge.
# The gates that only feed timing-check conditions are dropped, which halves
# the run time, since Icarus runs no timing checks here.
python3 scripts/scan_cells.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/kit_cells.v" > "$out/cells.log" 2>&1 || fail "cell models (see $out/cells.log)"
awk '
  /\/\/ Additional timing gates/ { skip = 1; print; next }
  skip && /^[ \t]*specify/ { skip = 0 }
  !skip { sub(/buf \(QN, int_fwire_IQN\);/, "buf #0.01 (QN, int_fwire_IQN);"); print }
' "$out/kit_cells.v" > "$out/cells.v"
[ "$(grep -c 'buf #0.01 (QN' "$out/cells.v")" -gt 0 ] || fail "no flop output found in the cell models"

# STITCHED LENGTHS
# The slice log gives "chain <k>: <n> flops" for its 16 chains, which are
# top chains 16s+k through slice s. The top's report gives
# "chain <c> <clock> <n>" for chains 64 to 84.
[ -f "$slice_chains" ] || fail "no slice chain log $slice_chains"
[ -f "$top_chains" ] || fail "no top chain report $top_chains"
grep -o '^chain [0-9]*: [0-9]* flops' "$slice_chains" | awk '{ sub(":", "", $2); print $2, $3 }' > "$out/slice_lengths.txt"
awk '/^chain [0-9]+ (clk|reg_clk) [0-9]+$/ { print $2, $4 }' "$top_chains" > "$out/top_lengths.txt"
[ "$(wc -l < "$out/slice_lengths.txt")" -eq 16 ] || fail "$slice_chains does not list 16 slice chains"
[ "$(wc -l < "$out/top_lengths.txt")" -eq 21 ] || fail "$top_chains does not list 21 top chains"
{
  for slice in 0 1 2 3; do
    awk -v slice="$slice" '{ print 16 * slice + $1, $2 }' "$out/slice_lengths.txt"
  done
  cat "$out/top_lengths.txt"
} > "$out/lengths.txt"

# Every scan flop of each netlist must sit in one of its chains.
slice_flops=$(grep -c '^ *SDFH' "$out/dsa_slice_netlist.v")
slice_stitched=$(awk '{ total += $2 } END { print total + 0 }' "$out/slice_lengths.txt")
top_flops=$(grep -c '^ *SDFH' "$out/dsa_top_netlist.v")
top_stitched=$(awk '{ total += $2 } END { print total + 0 }' "$out/top_lengths.txt")
[ "$slice_flops" -eq "$slice_stitched" ] || fail "slice netlist holds $slice_flops scan flops, its chain log $slice_stitched"
[ "$top_flops" -eq "$top_stitched" ] || fail "top netlist holds $top_flops scan flops, its chain report $top_stitched"
echo "scan flops: $slice_flops a slice, $top_flops in the top"

# SIMULATION
iverilog -g2012 -o "$out/scan.vvp" -s dsa_top_scan_tb tests/scan/dsa_top_scan_tb.sv \
  "$out/dsa_top_netlist.v" "$out/dsa_slice_netlist.v" "$out/cells.v" \
  rtl/models/fakeram7_128x64.v rtl/models/fakeram7_64x256.v rtl/models/fakeram_256x128.v \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "bench build (see $out/build.log)"; }

start=$(date +%s)
timeout "$time_limit" vvp -n "$out/scan.vvp" +lengths="$out/lengths.txt" > "$out/scan.log" 2>&1
status=$?
echo "simulation: $(( $(date +%s) - start )) s"
grep '^SCAN' "$out/scan.log"
[ "$status" -ne 124 ] || fail "simulation passed its limit of $time_limit s"
[ "$status" -eq 0 ] || fail "simulator exit status $status (see $out/scan.log)"
[ "$(grep -c '^SCAN PASS chain' "$out/scan.log")" -eq 85 ] || fail "fewer than 85 chains pass"
grep -q '^SCAN PASS all 85 chains' "$out/scan.log" || fail "no summary line in $out/scan.log"
