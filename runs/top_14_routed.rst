Top run 14: lower placement density, wire model from the global route, detailed route
=======================================================================================

Run 14 starts from top run 13's scan database (RTL d21d6ed, slice run 12's
early views) and changes the stages from global placement on. It answers
top run 13's finding (``runs/top_13_routed.rst``): on the routed estimate
run 13 missed setup by 619.2 ps and hold by 233.5 ps, because its cells
were packed into a strip under the slices' pins and the global route's
detours there were long.

Wire model
----------

A short script read run 13's ``7_grt.odb``, whose global-route guides the
database keeps, and compared each net's wire capacitance on the placement
estimate with the one on the global route's estimate (slow corner)::

    nets                         all      < 2 fF    2-5 fF    5-10 fF   > 10 fF
    median ratio, routed/placed  1.15     1.46      1.10      1.12      1.46
    90th percentile                       2.58      1.25      2.15      2.01
    total wire capacitance       0.298 nF placed, 0.424 nF routed (1.42x)

    clock nets (1,940)           median 1.20, total 1.36x,
                                 up to 7.4x on the request crossbar's gated leaves

The largest ratios were on clock leaves behind the request crossbar's and
the L2 port's clock gates (5.2 fF estimated, 38.5 fF routed on
``clknet_leaf_25_u_request_xbar.slice_lane[1].u_beat.gated_clk``): detours
through the crowded band, which explain the routed estimate's 320 ps of
clock skew between the response skid buffers (446 ps) and the request data
registers (768 ps) on run 13's worst hold path.

The top's stages from global placement to detailed route now source
``flow/top/wire_rc.tcl``: the kit's averaged signal figures times 1.2 on
the placement estimate (the ratio left once the band's detours are gone is
about 1.1 on mid-sized nets; the remainder is a margin), and the clock
wires at M4's figures, the lowest and slowest layer that the tree may use,
in place of M5's.

Placement
---------

Global placement takes a density target of the cells' share of the rows
plus 15 points with a floor of 0.35 (0.6 before), and is routability
driven. The cells take 14.1% of the rows, so the target is 0.35. The
placer's routability loop ran its 16 rounds and ended on its lowest
estimated congestion (weighted 1.28 in the first round, 1.09 at the end;
``GPL-0089``, target not reached).

=============================== ============ ============
Figure                          Top run 13   Top run 14
=============================== ============ ============
density target                  0.6          0.35
placed WNS (own wire model)     -4.8 ps      -108.7 ps
placed TNS                      n/a          -12.2 ns
placed cells                    57,996       60,083
placed cell area                n/a          10,744 um2
=============================== ============ ============

Run 14's placed slack is read with the 1.2 times signal wires, so the two
columns are not on one scale. Its worst placed paths are scan inputs of the
east slice, which the ideal clock times against the slice's 434 ps of
internal insertion delay; the tree resolves them.

Clock tree
----------

=============================== ============ ============
Figure after the tree           Top run 13   Top run 14
=============================== ============ ============
WNS (slow corner)               -0.3 ps      -165.6 ps
TNS                             -0.3 ns      -185.1 ns
hold WNS                        -65.1 ps     -66.5 ps
hold buffers                    15,407       12,606
cells                           76,943       77,709
cell area                       12,158 um2   12,515 um2
worst clock-pin slew            224.9 ps     179.1 ps
=============================== ============ ============

The worst setup path after the tree runs from the response crossbar's skid
buffer of slice 3, at the east end, to depth-test port 3's response data on
the west edge: 1,093 ps of logic and wire across the die, launched from a
leaf at 905 ps and captured at 718 ps. The tree builder left 188 ps between
those two gated branches; balancing the gated branches of the response
crossbar, or a register stage on the response path across the die, is
what this path needs.

Global route
------------

The stage's first attempt routed in 10 minutes (19 in run 13), with no
overflow and no extra passes (run 13 needed ten), 2,540 mm of wire
(2,663 mm) and 163 slew and capacitance violations on the routed estimate
(958). Its setup repair, run on the placement estimate with the
incremental router open, then spent over 20 minutes in its first pass: a
stack sample showed ``rsz::RepairSetup`` recomputing all delays
(``sta::GraphDelayCalc::findDelays``) after each move. It was stopped. The
stage now makes its electrical repair first, on the placement estimate
with 25% margins, and routes once; setup and hold are left to the ECO.

The second attempt made 1,299 buffers and 639 resizes for 1,591 slew and
1 capacitance violations (the 25% margins count many that the routed wires
never reach), then routed in 12 minutes with no overflow after 11 extra
passes. Timed on the global route's estimate (slow corner for setup, fast
for hold):

=============================== ============ ============
Figure on the routed estimate   Top run 13   Top run 14
=============================== ============ ============
WNS                             -619.2 ps    -252.8 ps
TNS                             -433 ns      -104 ns
hold WNS                        -233.5 ps    -84.8 ps
worst clock-pin slew            460.7 ps     251.2 ps
cells                           82,573       79,008
cell area                       12,672 um2   12,786 um2
wirelength                      2,663 mm     2,564 mm
track use, M2 / M4 / M6         n/a          48% / 48% / 45%
=============================== ============ ============

The worst setup path is inside the return buffer, from a landing lane's
head pointer through 16 cells of logic to another lane's entry register
(1,160 ps of data path), launched from a leaf at 914.6 ps and captured at
709.3 ps. As after the tree, most of the miss is the 205 ps between two
gated branches: the tree builder balances gated against ungated branches
only coarsely, and the top's registers stand between 700 and 920 ps,
because the tree balances them against the slices' own 434 ps of
insertion. The picture (``runs/dsa_top_grt.png``) shows the band's cells
spread over its whole depth.

.. image:: dsa_top_grt.png

Detailed route
--------------

The router ran from there on 10 threads: pin access for 67,219 groups,
then seven passes in 1 h 42 min with 26.6 GB at its peak, and no marker
left::

    [INFO DRT-0199]   Number of violations = 35758.
    [INFO DRT-0199]   Number of violations = 4918.
    [INFO DRT-0199]   Number of violations = 2517.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

2,369 mm of wire and 1,132,664 vias; no unrouted net; check_antennas
found no violation (the kit's LEF has no antenna rules); 266,714 filler
and decap cells.

ECO and final
-------------

On the router's own extraction the ECO stage found setup at -219.0 ps and
hold at -96.9 ps. Its threshold swaps (3,745 in all: 3,385 cells of
failing setup paths to SLVT in four rounds, 330 cells of failing hold paths
to RVT, and capturing flops of the remaining hold misses to the best
flavour) gave::

    eco: before, setup -219.0 ps, hold -96.9 ps
    eco: setup round 0, 1609 cells to SLVT, setup -130.8 ps
    eco: setup round 3, 186 cells to SLVT, setup -132.9 ps
    eco: hold round 0, 246 cells to RVT, hold -87.8 ps

The final stage's extraction then read setup -132.9 ps (TNS -9.5 ns) and
hold -85.7 ps, and wrote the GDS with the slice's layout merged in
(222 cells). The SLVT share of the top's instances is 10.81% (8,544 of
79,008; ``scripts/vt_share.py build/top/9_final.v``).

The worst setup paths after the ECO are depth-test port 3's read select
into the request data registers (-132.9 ps) and, as at global route, the
return buffer's head entry into its landing registers (-104.3 ps). The
worst hold paths are scan hops between flops whose clocks differ by about
150 ps at the fast corner (``req_data[857]`` at 455.9 ps into
``req_mask[31]`` at 609.5 ps, -85.7 ps): the chains were reordered and the
hold buffers placed on the tree's placement estimate, and the routed
tree's arrivals moved.

What the next top run needs
---------------------------

Arrivals at the top's registers on run 14's global route, grouped by unit
(slow corner, a short script on ``7_grt.odb``): the ungated control
registers (ready and valid flags, order lanes, configuration) sit at 890 to
955 ps, the gated data registers of the crossbars, ports and return buffer
at 760 to 860 ps on average, and the slices' clock pins at 368 to 422 ps
(each slice adds its own 421 ps inside). The 80 to 130 ps between gated and
ungated branches is most of both the setup and the hold misses. The next
run needs the gated branches balanced against the ungated ones (delay at
the gates' outputs after the tree, or a tree built per gate with the
ungated registers as one more group), hold repair and the scan order done
on the routed clock, and the slices' new views (slice run 13).

Sign-off
--------

``signoff run signoff/dsa_top.toml -j 11 --record`` on run 14's final
database and GDS, with the slices' final views and GDS from slice run 12.
The checks that had reported when this record was written:

- pass: lock, size, structure, bench, design, placement, grid, crossings,
  coverage, equiv, rtl, parasitics, corners, macros, power, lvs, mutants,
  routing (6 of 6) and drc (3 of 3; the deck ran on 408 of the die's 2,040
  windows, and 138,031 markers in 15 rules that stock blocks also break
  were not judged).
- slack: setup -132.9 ps at func SS (350 of 37,094 endpoints, 9.5 ns in
  all); hold -85.7 ps at FF (5,118 endpoints), -66.6 ps at TT and -56.8 ps
  at SS, where the worst is ``dt1_req_data[235]`` into a port register on a
  late leaf.
- electrical: 329 pins at SS over the 320 ps slew limit, up to 612 ps, all
  near the top of the list clock gates' test enables (``SE``) on the
  ``scan_en`` tree: nets of about 60 loads behind BUFx24 repeaters, which
  the electrical repair sized on the placement estimate.
- gatesim: 23 of 24; the idle run on the final netlist stops at its first
  idle cycle because a scan output moved. The chains end on functional
  flops, so in functional mode each scan output follows its last flop; the
  RTL ties the scan outputs low, so the RTL bench cannot see it.
- ir: 3.06% on VDD and 4.59% on VSS against the top's 1.7%, worst inside
  slices 1 and 0, where the top's only feed is its M7 straps at 10.8 um
  onto the slices' M6 pins. The slices in this run still have run 12's grid.
  This run read ``signoff/dsa_top.bumps.toml`` as generated from an earlier
  floorplan (a die of 600.048 x 333.990 um, 36 bumps a rail); generated
  again from run 14's grid (599.508 x 333.720 um) it has 33 a rail, and the
  IR check has not been run with it yet.

The run ended after 79 minutes: SIGNOFF FAIL, 23 checks passed (sdc,
constrained, exceptions and goals among the last), slack, electrical,
gatesim, ir and clocks failed, and levels is open because the slice's own
report (run 12) is OPEN. The clocks check finds 171.6 ps of skew at the
registers with 766 ps of insertion, port registers up to 95.5 ps from the
mean arrival (309 of 6,741, at most 58.8 ps) and one clock pin at 80.8 ps
of slew at TT. Power at the peak workload is 137.3 mW, the slices counted
at their own 29.57 mW each. ``scripts/scan_flush_top.sh build/top/9_final.odb
build/slice/9_final.odb`` passed: all 85 chains shift through the routed
top and slices at their stitched lengths.

Each miss stands in ``signoff/pending`` with its figure.
