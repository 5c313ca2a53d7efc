Slice run 12: the reset registered on entry, routed
===================================================

Run 12 (commit 34a9140) registers ``rst_n`` on entry and resets every unit
from that flop. The gate-enable misses of runs 9 to 11 are gone: after the
tree only two paths missed, by 1.6 ps, and after global route the worst
paths are the job queue's read pointer into the ``l2q_addr`` adder and the
``l2q_ready`` input into the encoder's sector register, none of them a gate
enable::

    Startpoint: u_dispatch.u_jobs.read_ptr[1]$_SDFFE_PN0P_
    Endpoint: l2q_addr[27]$_DFFE_PP_
                                 -10.9   slack (VIOLATED)
    Startpoint: l2q_ready (input port clocked by clk)
    Endpoint: sector_data[250]$_DFFE_PP_
                                  -9.5   slack (VIOLATED)

Detailed routing started from there, with no overflow and 10.9 ps to
recover, which the ECO stage is left to do on extracted parasitics. The
router took 64 minutes on 8 threads and 27 GB at its peak, most of it in
the first two passes::

    [INFO DRT-0199]   Number of violations = 21974.
    [INFO DRT-0199]   Number of violations = 2418.
    [INFO DRT-0199]   Number of violations = 1547.
    [INFO DRT-0199]   Number of violations = 47.

It ended with two M4 spacing markers, each between the first read-data pin
of a size-cache SRAM (``u_cache.u_data0``, ``u_cache.u_tag``) and the wire
that leaves it, at the SRAMs' pin column (x = 17.24 um). Passes 8 to 64
did not clear them. The ECO stage now also takes the wires off every net
that the router left with a marker and routes it again.

=============================== ============ ============ ============
Figure                          Placed       Tree         Global route
=============================== ============ ============ ============
WNS (slow corner)               +0.8 ps      -1.6 ps      -10.9 ps
TNS                             0            -1.6 ps      -64.7 ps
hold (fast corner)              +4.1 ps      +4.5 ps      +5.5 ps
total overflow                  0.10 (place) n/a          0
worst clock-pin slew (slow)     n/a          53.0 ps      57.4 ps
cells                           63,731       73,375       73,891
cell area                       9,744 um2    10,673 um2   10,711 um2
=============================== ============ ============ ============

The hold buffers (about 7,200) again go mostly to scan inputs; the chains
are stitched by placement before the tree, so neighbours sit on different
gated branches. Stitching them again by clock leaf after the tree would
save most of them and was not tried.

ECO and sign-off
----------------

On extracted parasitics the routed slice read -13.6 ps of setup and -8.5 ps
of hold. The ECO stage repaired both in placement (setup +1.4 ps with nine
cells resized, hold with 90 buffers), took the wires off the 197 nets of new,
resized and moved cells and the two marked nets, and routed them again. The
router stopped in its second pass, in both attempts, on a pin of a cell that
had not been touched::

    [ERROR DRT-1231] Pin u_merge.g_mask\[5\].rows\[1\]\[6\]$_DFF_P_/SI does not have access point

The second attempt locked every cell that kept its master during the
legalisation; the error came again. The stage now leaves the routed database
unrepaired when that happens and says so in its report, so the final
database of run 12 is the detailed route itself.

Sign-off (``signoff run signoff/dsa_slice.toml``) passed 24 checks, among
them gate simulation from random and all-ones starts, equivalence, the RTL
match, crossings, clocks, power, DRC and LVS, and failed three::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.012443 ns (at least 0), l2q_ready to sector_data[250]$_DFFE_PP_/D; 11 of 26956 endpoints miss
            fail hold/func/SS: -0.007707 ns (at least 0), req_data[197] to u_input.u_beats.entries[1][229]$_DFF_P_/D; 9 of 26956 endpoints miss
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 2 ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.80886 % (at most 0.65), 5.66 mV at clkbuf_u_merge_u_new_u_mem (36.342, 208.71)

The drop is worst at the north edge, beside the clock buffer of the merge
buffer's new-row SRAM, where the SRAMs block the rails from M1 to M4 and the
M5 and M6 straps at 10.8 um are the only feed. Not done: a denser strap
pitch over the SRAM row, and an ECO that routes its repair.

A repair that keeps every wire was tried on the routed slice in a separate
session: the kit's LVT, RVT and SLVT cells share their layouts, so swapping
a cell's threshold changes neither its place nor its wires. Swapping the
five non-SLVT cells of the worst setup path (``l2q_ready`` into
``sector_data[250]``) to SLVT took the slice's setup WNS from -13.6 ps to
+1.4 ps in that session. A loop over every failing setup and hold path,
checking the setup slack after each hold swap, had not finished after 15
minutes and was stopped; it is not part of the flow yet.

Threshold swaps in the ECO stage
--------------------------------

The ECO stage now starts with swaps between the kit's LVT, RVT and SLVT
cells, which share their layouts, so that no wire moves. It gathers the
cells of every failing path by name before swapping, swaps a whole round at
once and times it once (``flow/common/eco.tcl``): cells on setup paths take
SLVT, cells on hold paths take RVT (the launching flop too, never the
capturing one), a hold round is undone if setup or another path's hold gets
worse, and cells that drive a clock net keep their flavour. A first version
took clock buffers on a hold path's launching clock to RVT, and hold went
from -8.5 to -43.6 ps; a second took the capturing flops, because a path's
pins are listed from its end. Where hold still fails, the capturing flop
tries the other two flavours and keeps the best.

On slice run 12's routed database, with its extracted parasitics, the stage
made 70 swaps (51 cells to SLVT for setup, 16 to RVT for hold, three
capturing flops)::

    eco: before, setup -13.6 ps, hold -8.5 ps
    eco: setup round 0, 51 cells to SLVT, setup 1.4 ps
    eco: hold round 0, 16 cells to RVT, hold -1.4 ps
    eco: capturing flop u_input.u_beats.entries\[2\]\[16\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL, its hold slack -1.04 ps
    eco: capturing flop u_input.u_beats.entries\[1\]\[229\]$_DFF_P_ to SDFHx1_ASAP7_75t_R, its hold slack 4.58 ps
    eco: capturing flop core_reset_n$_DFF_P_ to SDFHx1_ASAP7_75t_R, its hold slack 2.94 ps
    eco: 70 threshold swaps in place, setup 1.4 ps, hold -1.0 ps

The routed repair after the swaps (90 hold buffers and their nets, plus
the nets of every cell within a micron of a changed one, 2,377 nets in all)
stopped a third time with DRT-1231 on the same untouched scan input, in the
router's second pass after 45 minutes::

    [ERROR DRT-1231] Pin u_merge.g_mask\[5\].rows\[1\]\[6\]$_DFF_P_/SI does not have access point

so the slice's ECO stage leaves the routed repair out (``ECO_ROUTE=0``) and
the two M4 markers stay. Sign-off on the result (``signoff run
signoff/dsa_slice.toml --record``) passes slack in all 36 items: setup and
hold in func and shift mode at SS, TT and FF. The run before the last
capturing-flop swaps had missed hold by 0.35 ps at FF on one endpoint
(``req_mask[16]`` into the beat buffer).
