Top run 13: scan chains reordered on the built tree, global route, detailed route
==================================================================================

Run 13 starts from top run 12's placement (RTL d21d6ed, slice run 12's early
views) and changes the stages from the clock tree on.

Scan order on the built tree
----------------------------

Top run 12 put 18,075 hold buffers in after the tree, and still missed hold
by 80.7 ps. Counting where each hold buffer's output goes (a short script
on ``6_cts.odb``) gave::

    SI 10391    D 5298    A 1992    buffer to buffer 3868    slice wd_in 85

so most of them sat in front of scan inputs. The chains are stitched by
location after global placement, before any tree exists, and a hop whose
capturing flop is clocked later than its launching flop needs hold buffers
in shift mode. The tree stage now walks each of the top's 21 chains once the
tree is built and timed, keeps its flops, ports and last flop (never a
synchroniser's first stage), and visits the flops from the latest clock
arrival to the earliest, in 10 ps bins, by nearest neighbour inside a bin
(``flow/common/scan_order.tcl``). Each chain's latencies fell into five to
eight bins; the summed hop length fell in 14 of the 21 chains (chain 82:
9,726 to 1,992 um) and rose in the other 7 (chain 64: 1,161 to 1,640 um).

=============================== ============ ============
Figure after the tree           Top run 12   Top run 13
=============================== ============ ============
WNS (slow corner)               +0.1 ps      -0.3 ps
hold WNS                        -80.7 ps     -65.1 ps
hold buffers                    18,075       15,407
of them before a scan input     10,391       7,702
of them before a D pin          5,298        5,298
cells                           79,606       76,943
cell area                       12,352 um2   12,158 um2
worst clock-pin slew            224.9 ps     224.9 ps
=============================== ============ ============

The saving is smaller than hoped because most scan hops need a buffer even
between flops on one leaf: at the fast corner a scan flop's clock-to-output
is about 25 ps, while 8 ps of hold uncertainty, the repair's 6 ps margin
and the scan input's hold time of up to 17 ps ask for more. The tree's
spread is not the main cause: a script reading each register's clock
arrival after the tree found the top's registers between 724 and 835 ps at
the slow corner, most groups within 60 ps, and the slices' clock pins at
307 to 319 ps, ahead of the slices' own insertion delay.

``clock_tree_synthesis -balance_levels`` was tried in a separate session on
the same placement: it inserted the same 132 delay buffers and gave the same
slack, so it was dropped.

The worst hold paths left after the tree are input ports (``rst_n`` into
the core reset synchroniser, -65.1 ps; ``scan_in[75]``, -53.8 ps), whose
budgets count from the mean clock arrival while their flops sit on late
leaves, and short paths between the response crossbar's skid buffers and
the request data registers at the fast corner (-42.8 ps).

Global route
------------

Three attempts stopped before the stage wrote its database; each cost the
20 to 23 minutes of the global route itself:

1. ``sta::max_fanout_violation_count``, called to decide whether electrical
   repair was needed, ended the run with a segmentation fault in
   ``sta::CheckFanouts::check``. The count now takes slew and capacitance
   only.
2. ``repair_design`` ran, and the ``detailed_placement`` after it stopped
   with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``: the
   incremental router had been started after the repair, so it did not know
   the new nets. It is now started before any repair, as at the slice.
3. With the routed estimate, ``repair_timing -setup`` found 3,112 failing
   endpoints and had not printed its first pass after 15 minutes (the
   slice's took under a minute at 367 endpoints); run 12's
   ``repair_design`` on the routed estimate had hung the same way. Both
   repairs now work on the placement estimate, electrical repair with 25%
   margins (958 slew violations repaired, 769 buffers) and setup with a
   20 ps margin, and what the routed wires take beyond that is left to the
   ECO's threshold swaps.

The fourth attempt finished in 49 minutes (pin access 7, global route 19,
repairs and the incremental routes the rest). On the placement estimate the
repairs left setup at +20.0 ps and hold at +6.0 ps (4,839 more hold
buffers). Timed on the routed estimate, the same database reads far worse::

    setup_wns_ps -619.2
    setup_tns_ps -433302.8
    hold_wns_ps -233.5
    clock_pin_slew_ps 460.7
    cells 82573
    cell_area_um2 12671.7

The worst paths show why: nets in the band carry 25 to 45 fF where the
placement estimate had a fraction of that, and slews reach 300 to 420 ps
(``u_l2_port.slice_lane[0].ready`` into a clock gate's enable, -619.2 ps;
``u_slice3/req_ready`` into ``req_tile[70]``, through an AO21x1 driving
26.1 fF at 421 ps). The router needed 10 extra passes to clear overflow
that sits in the band under the slices, where the request crossbar's lanes
meet (first report: 1 track over at (69.5, 98.6) um, all of it crossbar
data and gated clock nets), so the nets there take long detours. Total use
is only 34% of the tracks: the demand is local to the band, not global.

This is a floorplan finding for the next pass: the 120 um band holds the
top's 58,000 placed cells and all the lane buses to four slices, and the
crossbar's lanes need room or a spread along the band. Detailed routing was
started on this database anyway, to measure the router at the top's size.
Its pin access took 4 minutes and its first pass reached 20% in 6 minutes
with 9,346 violations and 18.4 GB on 10 threads, which puts the first pass
alone near half an hour and the whole route at two hours or more. It was
stopped there, since the floorplan has to change first.

The picture of the database after global route (``runs/dsa_top_grt.png``,
made by ``make runs/dsa_top_grt.png``; the committed picture is now top run
14's, and run 13's is described here) showed where the demand comes from:
the top's cells are packed into a strip some 20 um deep along the slices'
south edges, where the slices' pins are, and into the depth-test ports'
corner on the west edge, while most of the band below is empty. The band
holds about 12,700 um2 of cells in some 72,000 um2, but the placement
density target (the cells' share of the rows plus 15 points, at least 0.6)
lets the placer pile them up locally. A lower target for the top, or
routability-driven placement, is the next step to try.

A probe judged it at global route, outside the flow: global placement again
from run 13's scan database with the density target at 0.35, against run
13's own global placement (0.6), each routed globally with ten extra passes
and timed with ideal clocks, before any repair:

=============================== ============ ============
Figure                          density 0.6  density 0.35
=============================== ============ ============
WNS, routed estimate            -1,276.9 ps  -492.7 ps
TNS, routed estimate            -1,167 ns    -479 ns
WNS, placement estimate         -402.5 ps    -221.2 ps
wirelength                      2,663 mm     2,511 mm
overflow after 10 extra passes  1            2
=============================== ============ ============

The probe then went on through the flow's placement and tree stages (same
scripts, own folder) and both trees were routed globally the same way,
without the repairs that follow global route:

=================================== ============ ============
Figure                              density 0.6  density 0.35
=================================== ============ ============
placed WNS (placement estimate)     -4.8 ps      +0.1 ps
placed cells                        57,996       56,490
tree: setup / hold (placement est.) -0.3 / -65.1 -4.2 / -64.4 ps
tree: cells                         76,943       74,533
routed estimate: WNS                -746.3 ps    -388.8 ps
routed estimate: TNS                -264 ns      -209 ns
routed estimate: hold WNS           -333.9 ps    -346.9 ps
routed estimate: clock-pin slew     360.0 ps     317.8 ps
wirelength                          2,639 mm     2,511 mm
overflow after 10 extra passes      0            26
=================================== ============ ============

Spreading the band's cells halves the worst miss and shortens the wires,
but it does not close the gap between the placement estimate and the
routed one, and it leaves overflow. The clock-pin slew on the routed
estimate (318 to 360 ps, against 225 ps on the placement estimate) says the
tree's wires are slower than the M5 figure that the tree was built with.
The next top run needs both a lower density and a tree built for the
layers that its wires get; neither is in the flow yet.

