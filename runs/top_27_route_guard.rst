Top run 27: a fifth build on a new machine, and a guard on the incremental global route
======================================================================================

The build folder was empty again (a new machine), and both levels were
built from committed files at commit 87f4806, side by side as in run 26
(``runs/top_26_port_margin.rst``). This machine does not repeat the earlier
builds' databases: the slice matches slice run 14 through the clock tree
(placement +1.7 ps, tree +1.3 / -8.1 ps) and parts from it at global route,
where the router repaired 9 nets with 13 buffers (run 14: 10 nets, 16
buffers) and the routed wire came out at 696,841 um (run 14: 697,591 um).
The tool versions read on this machine are OpenROAD 26Q2 and Yosys 0.69;
the earlier builds' versions were not recorded, so the cause of the
difference is not known. From global route on, every figure below is this
build's own.

Slice: run 14's flow, fifth build
---------------------------------

=============================== ============== ==============
Figure                          run 14, builds fifth build
                                1 to 4
=============================== ============== ==============
global route: setup / hold      -17.2 / +3.0   -17.1 / +6.0 ps
router passes, markers left     8, 0           7, 0
router's first pass             23,106         23,484 violations
ECO (``8_eco.log``): before     -9.5 / -1.2    -9.2 / -0.4 ps
ECO threshold swaps             46             72 (70 to SLVT, 2 to RVT)
final (``9_final.rpt``)         +0.1 / +0.3    +6.0 / 0.0 ps
=============================== ============== ==============

Synthesis to GDS took 1 h 47 min (the router 1 h 18 min, 5 threads), beside
the top's first stages.

``signoff run signoff/dsa_slice.toml -j 3 --record`` (43 min, beside the
top's global route and hold stages)::

    SIGNOFF PASS dsa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================== ============== ==============
Figure (sign-off)               run 14         fifth build
=============================== ============== ==============
setup slack, worst item         +0.117 ps      +6.006 ps (func SS, ``u_dispatch.u_jobs.read_ptr[0]`` into ``l2q_addr[27]``)
hold slack, worst item          +0.285 ps      +0.020 ps
hold at SS, worst               n/a            +7.4 ps (``rsp_data[215]`` into ``u_response.g_ring[1].value[69]``, scan input)
static drop, VDD / VSS          0.33 / 0.32%   0.328 / 0.319%
port-register skew, SS          35.3 ps        33.2 ps (limit 58.8)
clock-pin slew, TT              53.9 ps        55.2 ps (limit 60)
power at the peak workload      29.668 mW      29.661 mW
cell area                       10,775.2 um2   10,758.4 um2
wire                            564,424 um     563,843 um
=============================== ============== ==============

``runs/signoff.csv`` now holds this build's figures.

Top: the clock balance's incremental route left overflow
---------------------------------------------------------

The top's stages through the clock tree ran on the slice's early views
(written from this build's slice global route). In ``flow/top/7_grt.tcl``
the first global route and the incremental route after the electrical
repair had no overflow; the clock balance on the route (48 buffers in, 1
out) was followed by an incremental route of 149 nets, which left one::

    [INFO GRT-0009] rerouting 149 nets.
    M2             2193164        760470           34.67%             1 /  0 /  1
    Total         13659259       3539714           25.91%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Diagnosis: an incremental route rips up and reroutes only the nets that an
edit touched; one M2 edge near a moved balance buffer stayed over capacity,
where a route of every net with its congestion iterations clears such a
spot. Detailed routing must not start with overflow, and the stage had no
way on but to stop.

Fix (commit aaaef70): ``flow/top/route_guard.tcl``. The incremental routes
of the stages before detailed routing (two in ``7_grt.tcl``, two in
``7_hold.tcl``) end with congestion allowed, the router's own final
congestion table is read back from its output (``tee``), and any overflow
sends the design to a full global route, which stops the stage if overflow
is still left. A table that cannot be read stops the stage too; its parser
is tested in CI on three router logs in ``tests/cases/`` (overflow, clean,
and a table cut short, which must fail). After the ECO's detailed routes
(``8_fix.tcl``, ``8_post.tcl``) an incremental route is unchanged and
still stops on overflow.

With the guard, the same stage::

    route guard: the incremental route left 1 overflow; every net is routed again
    Total         13659259       3543421           25.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2224782 um
    route guard: full global route without overflow

=============================== ============== ==============
Figure (``7_grt.rpt``)          runs 24 to 26  run 27
=============================== ============== ==============
setup WNS / TNS                 -49.9 / -3,902 -79.1 / -5,840 ps
hold WNS                        -58.3          -50.5 ps
overflow                        0              0 (after the full route)
clock-pin slew                  n/a            89.7 ps
cells, cell area                n/a            87,396, 13,773.9 um2
global-route wire               n/a            2,224,782 um
=============================== ============== ==============

The full route lays every net anew after the balance, so setup at global
route is 29 ps worse than on the earlier builds' incremental route. The hold
stage (``7_hold.tcl``) then found 6,012 endpoints under its margin and
inserted 2,701 hold buffers (runs 24 to 26: 4,330) and 183 input pads
(160); ``7_hold.rpt`` reads setup -79.1 / -5,848.3 ps and hold +5.0 ps on
the global route's estimate, with 98,164 instances.

CI at commit aaaef70 (fresh clone, empty home folder): 9 passed, 0 failed,
12 minutes.

Detailed route and ECO swaps
----------------------------

The detailed route (``8_route.tcl``, 14 threads, 1 h 11 min) went through
six passes, 42,385, 6,832, 4,610, 207, 8 and 0 violations, and ended with
no unrouted net and no violation (``8_route.rpt``).

The ECO stage's threshold swaps on the route's extraction with the
routed slice's views (``8_eco.log``)::

    eco: before, setup -90.8 ps, hold -26.0 ps
    eco: setup round 0, 627 cells to SLVT, setup -44.1 ps
    eco: hold round 0 undone, it cost setup or hold
    eco: 662 threshold swaps in place, setup -44.1 ps, hold -19.2 ps

Runs 24 to 26 came out of the same stage at +0.4 / -33.6 ps with 540 swaps:
the full route after the balance left this build 45 ps further from setup,
and the swaps alone do not reach it.

The routed ECO stage (``8_fix.tcl``) then repaired it on the routed
extraction before routing again (``8_fix_report.rpt``): setup -44.1 ps and
hold -19.2 ps at its start, 184 clock cells to SLVT (registers beyond 50 ps
of the mean arrival: 680 to 0), 16 far registers moved to a nearer leaf,
setup repair to +12.6 ps, hold repair to +8.0 ps, with setup +12.5 ps and 2
slew violations left before routing; 2,168 cells changed or added, and the
wires of all 92,436 nets taken off for a full detailed route from the
guides.

The routed ECO's route
----------------------

The route from the guides (14 threads, about 55 minutes) went through six
passes, 43,604, 6,687, 4,467, 176, 6 and 0 violations, with no marker left
(``8_fix_drc.rpt`` empty). On that route's extraction the last ECO stage
(``8_post_report.rpt``) found::

    before: setup -56.0 ps (TNS -62.5), hold -41.4 ps (TNS -390.7)
    setup round 0: 24 cells to SLVT, setup -56.0 ps, hold -41.4 ps
    flops of failing setup paths to another flavour: 2, setup -54.1 ps, hold -41.4 ps
    hold round 0: 12 cells one flavour slower, setup -54.1 ps, hold -13.7 ps
    after the swaps: setup -54.1 ps (TNS -54.1), hold -8.9 ps (TNS -130.9)
    buffers on capturing pins: 478; kept for setup: 0; slice inputs left: 0
    nets routed again: 7030

The setup miss is one path, read on ``8_fix.odb`` with ``8_fix.spef`` at
SS (``report_checks``, the final slice views)::

    Startpoint: u_return_buffer.landing_lane[3].head_entry$_SDFF_PN0_
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
      0.0  +77.3   868.4 ^ ...head_entry$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     49.1  +14.9   965.5 v wire75833/A (BUFx16f_ASAP7_75t_SL)
    319.2 +106.2  1101.1 v _66224_/A (OR5x1_ASAP7_75t_SL)
    206.2  +68.4  1352.4 v wire75385/A (BUFx6f_ASAP7_75t_SL)
     52.2  +14.0  1415.0 v u_slice3/clk_wake (dsa_slice)
    -103.8 library setup time (the slice's clock-gate enable)
    -56.0   slack (VIOLATED)

(slew, wire delay, arrival). The five-input OR that forms slice 3's
``clk_wake`` stands at x = 333 um, about 120 um west of both the return
buffer's lane-3 logic (x = 454 to 469 um) and slice 3's pin (x = 474 um),
so the wake signal crosses that distance twice; after the routed ECO's
full route the two crossings cost 106 and 68 ps of wire delay, with 319
ps of slew at the OR's input, where the same path had at least +12.5 ps
on the previous route. The last ECO stage only swaps thresholds and
buffers capturing pins, so it cannot mend this path; the next miss, -6.6 ps
into ``req_data[995]`` from ``u_port2.read_select[0]``, has a 32-load
buffer with 141 ps of slew. The cure belongs in the routed ECO: setup
repair on the paths into the slices' ``clk_wake`` pins after its route, or
the OR placed beside its output's pin before it. It has not been run.

The last ECO's route and the final stage were running when this part of
the record was written; with the swaps above, the final setup is expected
near -54 ps on this path.
