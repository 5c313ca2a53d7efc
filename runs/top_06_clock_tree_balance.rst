Top run 6: the clock tree balanced against the slices' latest pin
=================================================================

Run 6 placed the top on views of slice run 9 after its clock tree, without
parasitics, and built the top's tree as flow/top/6_cts.tcl does. The timing
repair after the tree was stopped, because the views still carried the
slice's old ``clk_wake`` arc (slice run 9), and the tree was read in a
separate session instead.

=============================== ====================== ======================
Figure (slow corner)            Placed                 After the tree
=============================== ====================== ======================
WNS                             -168.2 ps              -359.1 ps
hold (fast corner)              -88.4 ps               -201.8 ps
slice clock pins                ideal                  307 to 333 ps
top registers on clk            ideal                  844 to 1,006 ps
=============================== ====================== ======================

The tree builder counts each slice as a macro sink with the insertion delay
of its view, and the view's ``max_clock_tree_path`` arc is the slice's
latest clock pin, an SRAM's::

        timing_type : max_clock_tree_path;
          values("531.69568");
          values("580.54858");

The top's registers were therefore clocked about 580 ps after the slice
pins, where the slices' registers arrive on average 451 ps after them (slice
run 9). That puts the top's registers about 150 ps late against the slices'
and breaks the 100 ps limit on skew across the hierarchy before any repair.

The view script now sets both clock-tree arcs to the slice's mean register
arrival at that corner, the same mean that the port budgets count from, so
that the tree builder balances against it. Not checked in this run: timing
after repair, global route, and the balance with the new arcs, which waits
for the routed slice.
