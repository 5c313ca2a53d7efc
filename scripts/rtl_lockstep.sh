#!/bin/bash
# Lockstep simulation of the slice's RTL against its final netlist with random
# functional-mode inputs, in Icarus: a check of the project's own beside
# sign-off's RTL comparison. Usage: rtl_lockstep.sh [DATABASE] [CYCLES]
# The SRAMs are the fixed-choice models of tests/equiv (see there).
# LOCKSTEP_EDIT names a sed script applied to the netlist (for a faulty copy).
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/slice/9_final.odb}
cycles=${2:-2000}
out=${LOCKSTEP_OUT:-build/lockstep}
mkdir -p "$out"
[ -f "$database" ] || { echo "LOCKSTEP FAIL no database $database"; exit 1; }

printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$database" "$out/netlist.v" > "$out/write_netlist.tcl"
openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
# The netlist's top takes another name, so that both designs load together.
grep -q '^module dsa_slice *(' "$out/netlist.v" || { echo "LOCKSTEP FAIL no module dsa_slice in the netlist"; exit 1; }
sed -i 's/^module dsa_slice *(/module dsa_slice_gate (/' "$out/netlist.v"
if [ -n "${LOCKSTEP_EDIT:-}" ]; then
  cp "$out/netlist.v" "$out/netlist_before_edit.v"
  sed -z -i -f "$LOCKSTEP_EDIT" "$out/netlist.v"
  cmp -s "$out/netlist.v" "$out/netlist_before_edit.v" && { echo "LOCKSTEP FAIL $LOCKSTEP_EDIT changed nothing"; exit 1; }
fi
python3 scripts/scan_cells.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v"

iverilog -g2012 -o "$out/lockstep.vvp" -s dsa_slice_lockstep_tb tests/equiv/dsa_slice_lockstep_tb.sv \
  rtl/common/*.v rtl/slice/*.v "$out/netlist.v" "$out/cells.v" \
  tests/equiv/sram_models.v > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "LOCKSTEP FAIL build"; exit 1; }
timeout 3600 vvp -n "$out/lockstep.vvp" +cycles="$cycles" | tee "$out/lockstep.log"
grep -q '^LOCKSTEP PASS' "$out/lockstep.log"
