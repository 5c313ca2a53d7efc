#!/bin/bash
# Scan flush of every chain of the placed slice: netlist from the database, kit cell models, Icarus.
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/slice/5_place.odb}
chain_log=${2:-build/slice/5_1_global_place.log}
out=build/scan
mkdir -p "$out"

printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$database" "$out/dsa_slice_netlist.v" > "$out/write_netlist.tcl"
openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
python3 scripts/scan_cells.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v"

# Icarus, because Verilator let gated-clock flops take a value launched at
# the same edge, which halved the chains it measured.
iverilog -g2012 -o "$out/scan.vvp" -s dsa_slice_scan_tb tests/scan/dsa_slice_scan_tb.sv "$out/dsa_slice_netlist.v" "$out/cells.v" \
  rtl/models/fakeram7_128x64.v rtl/models/fakeram7_64x256.v > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
timeout 1800 vvp -n "$out/scan.vvp" | tee "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"

# The lengths must be the ones the flow stitched.
grep -o 'chain [0-9]*: [0-9]* flops' "$chain_log" | sort > "$out/expected.txt"
grep -o 'chain [0-9]*: [0-9]* flops' "$out/scan.log" | sort > "$out/measured.txt"
if [ ! -s "$out/expected.txt" ]; then
  echo "SCAN FAIL no chain list in $chain_log"
  exit 1
fi
if ! diff "$out/expected.txt" "$out/measured.txt"; then
  echo "SCAN FAIL chain lengths differ from the flow's"
  exit 1
fi
echo "scan flush: $(wc -l < "$out/measured.txt") chains as stitched"
