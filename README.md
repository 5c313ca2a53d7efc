# Plentywood-DSA

Plentywood-DSA is the depth-stencil compressed-surface addresser of a console
GPU's shader engine, implemented in ASAP7 for 850 MHz (1.176 ns at SS,
0.63 V, 100 C). Four depth-test ports send tile reads, writes, partial writes
and clears. The block caches the 4-bit size code of each 8x8 tile, packs and
unpacks tiles in an anchor-plus-delta format, and moves their 32-byte sectors
over one credit-based L2 port. It is four hardened slices (`dsa_slice`, five
SRAMs each) around the top logic (`dsa_top`, two SRAMs), 22 SRAMs in all.

![dsa_slice routed: SRAMs in dark grey on the west and north edges, flops coloured by unit, filler and decap left out](runs/dsa_slice_route.png)

**Status: slice routed with its timing signed off; top through global
route, not routed. Neither level is signed off.** After the ECO stage's
threshold swaps, the slice's `signoff run` passes slack in all 36 items
(setup and hold, func and shift, SS, TT and FF) and every other check but
two, each listed in `signoff/pending` with its reason: two router markers at
SRAM pins and a static drop of 0.81% against the slice's 0.65% share. The
top (run 13) has its clock tree with the scan chains reordered by clock
arrival and a global route without overflow, but on the routed estimate it
misses setup by 619 ps and hold by 234 ps: the 120 um band under the slices
is congested where the request crossbar's lanes meet, and its nets take
long detours. Its detailed route, ECO, GDS and sign-off have not run. The
RTL is frozen at commit d21d6ed (below).

## Targets and results

Figures are from the runs named, at the commit given, at SS for setup and FF
for hold unless the corner is named, with scan flops, clock gates, 5% OCV
(10% on the SRAMs) and 35 ps uncertainty. Sign-off figures come from
`signoff run signoff/dsa_slice.toml --record` on slice run 12 (commit 34a9140
for the slice's RTL and flow to routing, a1ca673 for the ECO stage's
threshold swaps and the final stage). The SRAMs have typical views only, so
every figure on an SRAM path, and the SRAM power, is an estimate.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| slice setup slack, every mode and corner | >= 0 | met at SS, TT and FF in func and shift mode (36 of 36 slack items) | slice sign-off, slice run 12, a1ca673 |
| slice hold slack, every mode and corner | >= 0 | met at SS, TT and FF in func and shift mode | slice sign-off, slice run 12, a1ca673 |
| slice routing | no marker, no open or short | 2 M4 spacing markers at two SRAM pins | slice sign-off, slice run 12, a1ca673 |
| slice DRC and LVS | clean | DRC 0 beyond the stock block's markers, LVS passes | slice sign-off, slice run 12, a1ca673 |
| slice static IR drop | <= 0.65% (the slice's share) | 0.81% VDD, 0.79% VSS at 29.6 mW | slice sign-off, slice run 12, a1ca673 |
| slice gate simulation, equivalence, crossings | pass | pass (24 items, from random and all-ones starts) | slice sign-off, slice run 12, a1ca673 |
| slice clock skew at its registers | part of 100 ps | 69 ps, insertion 421 ps at SS | slice sign-off, slice run 12, a1ca673 |
| slice power, peak workload | | 29.6 mW, 9.0 mW of it the SRAMs at the specified figures | slice sign-off, slice run 12, a1ca673 |
| top setup slack after tree | >= 0 | -0.3 ps | top run 13, bee3582 |
| top hold slack after tree | >= 0 | -65.1 ps, on input ports whose flops sit on late leaves | top run 13, bee3582 |
| top global-route overflow | 0 | 0, after 10 extra passes | top run 13, a1ca673 |
| top setup and hold on the routed estimate | >= 0 | setup -619.2 ps (TNS -433 ns), hold -233.5 ps, clock-pin slew 460.7 ps | top run 13, a1ca673 |
| skew across the hierarchy | <= 100 ps | not run (`scripts/flat_timing.sh` waits for both routed levels) | |
| static IR drop, both levels added | < 3% at 1.25 x peak | not run (waits for the top); the slice alone 0.81% at peak | |
| idle power | <= 15% of peak | not run (waits for the top) | |
| full-tile cycles x lanes | <= 64 | 16 x 4 = 64 | bench `stream`, d21d6ed |
| partial-tile cycles x lanes | <= 128 | 30.53 x 4 = 122 | bench `workload`, d21d6ed |
| hit latency | <= 7 cycles | 7 | bench `latency`, d21d6ed |
| lanes | 4 to 8 | 4 | bench `workload`, d21d6ed |
| slice cells after synthesis | <= 72,000 (1.5 x 48,000), buffers aside | 58,005 logic cells of 63,707 (size check passes) | slice sign-off, slice run 12, a1ca673 |
| top cells after synthesis | <= 45,000 (1.5 x 30,000), buffers aside | 45,751 mapped cells with buffers and ties (Yosys); the size check passed at 45,819 with them (e83b45f) | top run 12 synthesis, d21d6ed |
| placed cells, block | about 111,000 planned | 4 x 73,891 + 58,000 (placed top) = about 353,600 | slice run 12, top run 12 |
| SLVT share of instances | <= 28% | 3.6% (slice, final: 2,690 of 73,891) | `scripts/vt_share.py build/slice/9_final.v`, slice run 12, a1ca673 |
| mutants | 85% all, 70% control | slice 86.7% and 95% (sign-off); top 29 of 30 and 19 of 20 | slice sign-off, a1ca673; `make ci`, 04afff2 |
| coverage | 90% lines and branches | 99.0% and 99.1% (slice sign-off); 99.2% and 98.9% (top, `make ci`) | slice sign-off, a1ca673; `make ci`, 04afff2 |
| scan chains | every chain at its stitched length | 85 of 85 through the placed top and slices | `scripts/scan_flush_top.sh`, placed slice run 12 and top run 8 |

The cell count is 2.8 times the plan's estimate at synthesis and more after
the tree, whose hold buffers go mostly to scan inputs. The specification's
Sizing section gives the counts at both lane counts and where the flops go.

Outline at RTL freeze: slice 139.860 x 209.250 um die at 51.9% utilization
(core W:H 1:1.5), top 600.048 x 333.990 um with 11.952 um channels and a
120.150 um band. CI's `make ci` passes in a fresh clone with an empty home folder (8
passed, 0 failed; commit d117888, about 17 minutes).

## RTL freeze

The RTL is frozen at commit d21d6ed. Its last changes came from the first
full pass: the slice's split address adders (slice run 9), the slice's
reset and `clk_wake` taken through flops at its clock root (slice runs 9 to
11), and the top's `clk_wake` terms written from held state (top runs 8 to
10). Later RTL changes need a reason from a report, a review or a failing
test.

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks run by CI (below) |
| `make bench` | the twelve bench runs on the RTL with Verilator |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make slice-final` | slice from RTL to its routed database, netlist, parasitics and GDS |
| `make top-final` | the top on the slice's views, to its routed database and GDS |
| `make handoff` | GDS, LEF, Liberty at every corner, netlist, SPEF and SDC of both levels, in `build/handoff` |
| `make signoff` | both levels to GDS, sign-off at each level, then the project's own checks (`build/signoff_all/summary.txt`) |
| `make runs/dsa_slice_route.png` | layout picture of the routed slice, from its final database |
| `make runs/dsa_top_grt.png` | picture of the top after global route and its repairs |

The flow is our own Yosys and OpenROAD Tcl, one script a stage under
`flow/`: synthesis, floorplan, power grid, scan, global placement,
placement, clock tree, global route, detailed route with filler and decap,
an ECO stage on the routed database, and the final database with its
netlist, parasitics and GDS. Each stage reads the database of the one
before and reruns when the content of its inputs changes. The top is laid
out on early views of the slice written from its global route, and its ECO
and final timing read the views of the routed slice. `build/` holds every
result and may be a link to a cache folder.

## Tests

The test command is `make ci`. It runs sign-off's `lock`, `design`, `bench`
and `mutants` checks at both levels and `coverage` at the top, the slice
through global placement with the flow's placement and floorplan checks
(each of which must also reject five faulty databases in `tests/cases/`),
the slice views, and sign-off's early constraint checks on the placed slice
and the synthesised top. It ends with a line `N passed, N failed`.

The project's own checks, each seen to fail on the bad input named:

| Script | Checks | Bad input |
|---|---|---|
| `scripts/run_xcheck.sh` | four-state Icarus run: no control output unknown after reset | `+no_reset` |
| `scripts/vt_share.py NETLIST` | SLVT share of instances, at most 28% | `tests/cases/vt_share_slvt_heavy.v` |
| `scripts/scan_flush.sh` | shift through the 16 chains of the slice (Icarus) | `tests/cases/scan_broken_slice.v` |
| `scripts/scan_flush_top.sh` | shift through all 85 chains of the top, slice netlist in every slice (Icarus, about 12 minutes) | `tests/cases/scan_swapped_top.tcl` |
| `scripts/flat_timing.sh` | the top flat with the slice netlist and parasitics in every instance, setup and hold at both corners, skew across the hierarchy at most 100 ps | `tests/cases/flat_timing_slice_clock_late.tcl` (`--cases`) |
| `scripts/idle_power.sh` | sign-off's power check again with the bench's idle run: idle standard-cell power at most 15% of the peak workload's | `IDLE_RUN=workload` |
| `scripts/ir_total.py` | the two levels' static drop added per rail and scaled to 1.25 times peak power, under 3% | `tests/cases/ir_total_top_over.json` and the missing-section cases |
| `scripts/sram_views.py` | writes the SRAM views without power groups; fails if any is left | |
| `scripts/check_floorplan.tcl` | floorplan and scan targets of a placed database | `tests/cases/floorplan_*.tcl` |

`make signoff` runs all of them on the final databases, after sign-off at
both levels.

## Known weaknesses

- Mutant survivors that no port-level test catches (landing checks at
  commit ebaf435: top 29 of 30 and 19 of 20 caught, slice 26 of 30 and 19 of
  20). At the top: the hazard table's full flag stuck free
  (`dsa_hazard_table.v:75`), because with eight merge slots no port
  sequence was found that fills all 12 entries, and the FLUSH walk condition
  (`dsa_size_cache.v:309`), which only delays the write-backs. In the slice:
  a BIST address bit and two BIST sequencing bits, seen only with a faulty
  SRAM, which the bench cannot plant; the decode-order full flag
  (`dsa_read_return.v:141`), which cannot be full before its twin queue is;
  and a victim-choice term (`dsa_size_cache.v:198`) whose state reading the
  RTL shows to be unreachable. These rest on reading the RTL, not on a proof.
- A four-state Icarus run of traffic showed the slice's read-return row
  strobe going unknown at the first row of a cleared tile; the two-state
  bench passes from zero and from random starts. Not yet traced.
- The scan chains are stitched by placement before the clock tree. The
  top's tree stage reorders its own 21 chains by clock arrival (top run 13),
  which cut its hold buffers from 18,075 to 15,407; the slice's chains are
  not reordered yet and take about 7,200 hold buffers a slice. Most scan
  hops need a buffer even on one leaf, since the fast corner's
  clock-to-output is shorter than the hold uncertainty, margin and scan
  input hold time together.
- The top's band under the slices is congested where the request
  crossbar's lanes meet: global route clears its overflow only by detours,
  and the routed estimate misses setup by 619 ps (top run 13). The top
  needs a placement and clock-tree change before detailed routing: a probe
  at a density target of 0.35 instead of 0.6 took the routed-estimate WNS
  after the tree from -746 to -389 ps, with 26 tracks of overflow left, and
  the tree's clock-pin slew reads 318 to 360 ps on the routed estimate
  against 225 ps on the placement one (runs/top_13_routed.rst).
- The ECO stage cannot route a repair: the router stopped with DRT-1231 on
  an untouched pin in all three attempts on the slice, so both levels take
  threshold swaps only, and the slice's two M4 markers stay.
- A request at any port opens every slice's clock gate (the `clk_wake`
  term that needs no arbitration), which costs clock power in slices that
  are not addressed while traffic runs. Idle power is not affected.
- The SRAMs have typical views only, so every timing and power figure on an
  SRAM path is an estimate.
- Yosys warns of constant drivers on a loop variable in the encoder
  (`dsa_encoder.v:47`); not yet looked into.

## Tools

The flow uses the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
KLayout (its Python module for the GDS merge and pictures), Verilator,
Icarus Verilog, ImageMagick's `convert` for the pictures, and rumur (Debian
package) for `make model`, with the ASAP7 platform in `$FLOW_HOME`. The
machine's `signoff` command is the project's sign-off and is needed to judge
any result; its configurations are `signoff/dsa_slice.toml` and
`signoff/dsa_top.toml`, the specification's limits are the locked
`signoff/*.limits.toml`, and the items still open are listed in
`signoff/pending`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | specification: partition, slice boundary, pipeline, rates, sizing, floorplan, clocking, IR split, power grid |
| doc/interface.rst | ports, registers, tile format and ordering rules, as seen from outside |
| doc/design_review.rst | cases that broke the plan, their fixes and covers |
| doc/protocol_models.rst | the Murphi models, what they cover and what they found |
| runs/README.rst | table of implementation runs and their records |
