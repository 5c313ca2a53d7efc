Slice run 9: split address adders, then the root gate's enable
===============================================================

Run 9 rebuilt the slice from synthesis after the L2 request unit was given
one address adder for each source (commit b68bcab). In run 7 the arbiter's
choice of tile and index sat in front of the single 28-bit adder, so the
header select of a tile read passed a multiplexer, the adder and a second
multiplexer. The sums are now chosen after the adders.

The placed slice met timing at the slow corner for the first time since the
port budgets were set::

    worst slack max 0.31
    worst slack min 4.02
    tns max 0.00

=============================== ====================== ======================
Figure (placed)                 Run 7                  Run 9
=============================== ====================== ======================
WNS (slow corner)               -40.5 ps               +0.3 ps
TNS                             -90.0 ps               0
hold (fast corner)              +4.0 ps                +4.0 ps
cells                           64,423                 64,541
cell area                       9,822 um2              9,837 um2
synthesised cells               63,820                 63,904
=============================== ====================== ======================

The worst placed path now runs from the ``l2q_ready`` input into the read-kind
counter, 0.3 ps inside its budget.

Clock tree
----------

The tree was built as in run 8b. With the BIST start out of the root gate's
enable (commit 234e37b), the gate's enable still missed, now through
``clk_wake``::

                      451.5  451.5   clock network delay (propagated)
                      550.0 1001.5 v input external delay
                73.9   21.8 1151.8 v u_slice_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                       48.9 1224.9   clock network delay (propagated)
                      -60.8 1129.1   library setup time
                             -22.7   slack (VIOLATED)

The input's 550 ps budget counts from the registers' mean arrival (451.5
ps), while the gate is clocked at the slice pin, 48.9 ps after the edge.
That leaves 127 ps from the port through the enable's OR of five terms and
the gate's 61 ps setup, which no sizing reaches (repair stopped at -28.0 ps,
then -22.7 ps after legalization). The top raises ``clk_wake`` in the cycle
before every offer, so the slice now takes it through a flop on the free
clock, beside the gate, and the enable has a whole cycle from a register
(commit ddc21d9). Every other setup endpoint met after repair.

=============================== ======================
Figure (after the tree)         Run 9
=============================== ======================
WNS (slow corner)               -22.7 ps (root gate)
TNS                             -22.9 ps
hold (fast corner)              -0.7 ps
hold endpoints before repair    5,334
hold buffers                    7,434
worst clock-pin slew (slow)     50.2 ps
clock buffers                   1,347
cells                           74,391
cell area                       10,777 um2
=============================== ======================

Most hold endpoints before repair are scan inputs, where the chain joins a
flop to its neighbour with no logic between them and the two sit on
different branches of the tree. Hold repair reached +6.0 ps and the final
legalization moved cells that left -0.7 ps. Not done in this run: global
route, which was stopped once the RTL changed.
