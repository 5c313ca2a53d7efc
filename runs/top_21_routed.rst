Top runs 20 and 21: hold padding on the pin, edge limits at the slice pins
==========================================================================

Run 19 left three things open that flat timing and sign-off agreed on:
hold at the top (-38.0 ps at FF), 61 pins over the slew limit at SS, and
flat setup of -85.0 ps into the slices' own clock gates that the top's
timing did not see. Run 20 is the committed flow of run 19 with the hold
stage's padding widened; run 21 adds a transition limit to the slice's
views. Both are on slice run 14.

Cause of the flat setup miss
----------------------------

The record of run 19 put the flat miss down to the slice's view timing
its inputs against the mean register arrival. A probe of the slice alone
disproves that: with the view's own constraints (no driving cell, no
derate, propagated clock), ``clk_wake`` to
``u_input.u_beats.g_entry[1].u_gate.u_icg/ENA`` takes 258.2 ps from the
pin, the gate's clock arrives 238.2 ps after the slice's clock pin and its
setup is 94.5 ps, so the arc is 114.5 ps, which is what the view holds
(rise 114.48 ps). The view is right for the edge it was taken at, a sharp
one, since the view session has no driving cell.

The flat path differs in the first cell inside the slice:
``u_slice3/hold15948`` (BUFx2) takes 229.0 ps flat and 20.0 ps alone. At
the top, ``place41389`` (BUFx6f) drives 50.2 fF to that pin and the edge
arrives at 401 ps. The view's arcs are single values, so the top saw no
cost in a slow edge, and no limit either: on run 19's final database
(top session with its extraction, slow corner) the slice input pins read

==================================== ========
edge at the slice pin                pins
==================================== ========
over 60 ps                           2,779
over 100 ps                          2,349
over 200 ps                          1,259
over 320 ps                          733
==================================== ========

The worst was 1,252 ps, at ``u_slice3/rb_wdata[14]``.

The 61 driver pins over 320 ps in run 19's sign-off drive the same nets.

Changes
-------

- ``flow/common/views.tcl`` (commit 89ac762): every data input of the
  view gets ``max_transition : 100`` (720 pins); the late arcs are taken
  with a 100 ps edge at the pin (``set_input_transition -max``) and the
  early arcs with a sharp one, so that each is on the safe side for any
  edge within the limit. The clock pin stays ideal. On slice run 14's final
  database the ``clk_wake`` setup arc went from 114.5 to 143.3 ps (rise)
  and 83.7 to 113.3 ps (fall); its hold arcs are unchanged.
- ``flow/top/7_hold.tcl`` (commit d902a9b): the padding after the hold
  repair takes any standard-cell input under 5 ps whose setup slack is over
  60 ps, not scan inputs alone. A first version crashed
  (``sta::Properties::getProperty(sta::PathEnd*)``, signal 11) because it
  asked for an endpoint's setup slack while still walking the hold paths,
  which frees them; the paths are now read out first. On run 19's
  global-route database the stage took hold on the route's estimate from
  -40.1 ps (scan inputs alone: -7.4 ps) to +2.95 ps with 272 buffers in
  five rounds, setup unchanged at -83.2 ps.

Runs
----

Run 20 is the committed flow without the view change. Its placement and
tree are those of run 19 to the picosecond (the flow repeats with pinned
thread counts). Run 21 was laid out from the floorplan on with the new
views, side by side in a second build folder, and both were judged after
the hold stage. Run 21 was ahead on every figure, so run 20 was stopped in
its detailed route.

=============================== ============ ============ ============
Figure                          Run 19       Run 20       Run 21
=============================== ============ ============ ============
placement setup WNS             -16.9 ps     (run 19)     -16.1 ps
placement hold WNS              -141.1 ps    (run 19)     -142.6 ps
placement cell area             11,008 um2   (run 19)     11,517 um2
tree setup WNS                  -59.6 ps     -59.6 ps     -119.2 ps
tree hold WNS                   -0.9 ps      -0.9 ps      -1.0 ps
tree clock-pin slew (SS)        156.7 ps     156.7 ps     103.4 ps
tree stage time                 57 min       57 min       24 min
global route setup WNS          -83.2 ps     -83.2 ps     -62.4 ps
global route setup TNS          -2.47 ns     -2.47 ns     -2.33 ns
global route hold WNS           -64.5 ps     -64.5 ps     -45.0 ps
global route clock-pin slew     162.4 ps     162.4 ps     118.1 ps
global route wire               2,239 mm     2,239 mm     2,245 mm
global route cell area          13,497 um2   13,497 um2   14,074 um2
hold stage hold WNS             -40.1 ps     +2.9 ps      +4.6 ps
hold stage pad buffers          none         272          44
instances after the hold stage  96,472       96,744       99,689
=============================== ============ ============ ============

All figures are on the flow's own estimates (placement, then the global
route's). Global placement's timing-driven repairs in run 21 found 4,147
and 4,663 slew violations (run 19: 2,950 and 3,603) and put in 9,742 and
12,538 buffers (7,459 and 11,509): the new limits at the slice pins are
repaired like any other from the first placement on. The global-route
stage's electrical repair found 1,833 slew violations (1,475) and put in
2,427 buffers. The hold repair in run 21 found 3,541 endpoints (run 19:
4,801) and ended without reaching its buffer cap.

Detailed route, ECO and final database (run 21)
-----------------------------------------------

The detailed route took 54.2 minutes on 14 threads (28.1 GB at its peak)
and left no marker after nine passes, with 2,058 mm of wire::

    pass        0       1      2      3    4   5   6   7   8
    violations  41,564  6,917  4,435  214  22  21  12  12  0

The ECO stage read -59.2 ps of setup and -33.3 ps of hold on its own
extraction (run 19: -78.4 and -54.1 ps). One round of swaps put 463 cells
on the failing setup paths to SLVT (-36.0 ps); a second round found no
cell left to swap. Hold rounds put 195 and 12 cells to RVT (-18.8 ps) and
the capturing flops of the remaining misses took the flavour with the best
hold, 718 swaps in all, leaving setup -36.0 ps (TNS -157.6 ps) and hold
-12.2 ps. The final netlist has 4.16% SLVT instances (3,887 of 93,383;
``scripts/vt_share.py``).

The setup misses left are scan inputs of the fourth slice in functional
mode: ``scan_in[55]`` (590 ps of input delay, the specification's budget
for test pins in that mode) runs through its port buffer and five SLVT
buffers, 270 ps in all, to ``u_slice3/scan_in[7]``, whose setup arc (-170.9
ps) is now taken with a 100 ps edge while the edge that arrives there is
30.2 ps. Every cell on the path is already the fastest flavour, so the
swaps cannot reach it; a longer repair at global route, or views whose
arcs follow the edge, would.

Project checks on the final databases
-------------------------------------

- ``scripts/flat_timing.sh --out build/flat_timing_21`` (run 21's and slice
  run 14's final netlists and parasitics): fails, on setup, hold and skew,
  nearer than run 19::

      FLAT_TIMING slow setup_wns_ps=-33.6 setup_tns_ps=-139.3 hold_wns_ps=-23.8 hold_tns_ps=-1039.2
      FLAT_SKEW slow worst_ps=110.5 pairs=19412 min_ps=-66.3 max_ps=110.5
      FLAT_TIMING fast setup_wns_ps=194.1 setup_tns_ps=0.0 hold_wns_ps=-23.4 hold_tns_ps=-4426.3
      FLAT_SKEW fast worst_ps=84.4 pairs=19412 min_ps=-55.7 max_ps=84.4

  (run 19: setup -85.0 ps, hold -48.6 ps, skew 132.9 ps slow and 89.4 ps
  fast). Flat setup now names the same path as the top's own timing
  (``scan_in[55]`` into ``u_slice3``, -33.6 ps flat against -36.3 ps on
  the views), and the path into ``u_slice3``'s beat gate that missed by
  85.0 ps misses by 12.6 ps. Flat hold is worst out of the slices (-23.4
  ps at the fast corner, into the L2 port's entry registers), about 13 ps
  below what the views give for the same paths.
- ``scripts/vt_share.py build/top/9_final.v``: 4.16% SLVT, passes.

- ``scripts/scan_flush_top.sh build/top/9_final.odb build/slice/9_final.odb``
  (``SCAN_OUT=build/scan_top_21``): all 85 chains shift through at their
  stitched lengths.
- ``scripts/idle_power.sh`` (peak from a power-only sign-off run of run 21
  and slice run 14's full sign-off): idle standard-cell power 6.452 mW
  against 97.549 mW at the peak workload, 6.61%, passes (top alone
  5.524 mW).
- ``scripts/ir_total.py`` (slice run 14 and top run 21 sign-off): 2.327%
  VDD and 2.254% VSS at 1.25 times peak power, passes.

Sign-off
--------

``signoff run signoff/dsa_top.toml -j 12 --record`` (47 minutes; DRC 1,889
s, clocks 2,799 s), after a run of the slack, clocks and electrical checks
alone had given the figures for the pending rows::

    SIGNOFF OPEN dsa_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ==================== ====================
Figure (sign-off)               Top run 19           Top run 21
=============================== ==================== ====================
setup, func SS                  +0.74 ps             -36.3 ps (14 endpoints)
setup, func TT and FF           +168.9 / +236.8 ps   +111.7 / +197.4 ps
hold, worst                     -38.0 ps (FF)        -12.6 ps (SS)
hold endpoints missing at FF    402                  207
pins over the slew limit (SS)   61, worst 371 ps     4, worst 338 ps
clock skew at the registers     177.4 ps             130.0 ps
port registers over 58.8 ps     1 (125.5 ps)         86 (worst 87.6 ps)
clock pins over 60 ps at TT     7 (132.8 ps)         2 (106.6 ps)
IR drop VDD / VSS               1.53% / 1.48%        1.53% / 1.48%
power at the peak workload      137.47 mW            137.47 mW
placed cells, cell area         90,166, 13,831 um2   93,383, 14,283 um2
routed wire                     2,066 mm             2,058 mm
=============================== ==================== ====================

Passed: lock, size, structure, placement, bench, equiv, grid, crossings,
design, coverage (99.25% lines, 98.88% branches), rtl, power, macros,
gatesim (24 of 24), parasitics, corners, lvs, mutants (96.7% and 95%), ir,
routing, drc (0 violations), constrained, exceptions, sdc, levels and
goals. Each open item has its row in ``signoff/pending`` with run 21's
figures.

Worst paths
-----------

From sign-off's reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``, times in ns), with the clock tree's buffer
lines left out and the lines cut at 112 characters. The worst setup path::

    Startpoint: scan_in[55] (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.9590    0.0451    0.0232    0.0232 ^ clk (in)
         1    1.6519    0.0174    0.0309    0.7160 ^ u_response_xbar.skid_lane[3].u_entry0.u_gate.u_icg/GCLK (ICGx2_
                        0.0232    0.0005    0.8434 ^ u_response_xbar.skid_lane[3].entry0[199]$_DFF_P_/CLK (SDFHx1_AS
                                  0.5900    1.4334 v input external delay
         1    0.9600    0.0157    0.0020    1.4355 v scan_in[55] (in)
         1    5.0144    0.0210    0.0307    1.4662 v input1650/Y (BUFx4_ASAP7_75t_SL)
         1   18.9120    0.0202    0.0237    1.4899 v place58806/Y (BUFx6f_ASAP7_75t_SL)
         1   13.8561    0.0194    0.0760    1.5659 v place58805/Y (BUFx12f_ASAP7_75t_SL)
         1   10.5753    0.0252    0.0489    1.6148 v place58804/Y (BUFx6f_ASAP7_75t_SL)
         1   12.7955    0.0243    0.0388    1.6536 v place58803/Y (BUFx6f_ASAP7_75t_SL)
         1    9.6809    0.0228    0.0441    1.6976 v wire81262/Y (BUFx6f_ASAP7_75t_SL)
                        0.0302    0.0071    1.7047 v u_slice3/scan_in[7] (dsa_slice)
                                            1.7047   data arrival time
                                  1.1760    1.1760   clock clk (rise edge)
                                  0.0000    1.1760   clock source latency
         2    8.3740    0.0428    0.0197    1.1957 ^ clk (in)
         2   13.5218    0.0191    0.0374    1.3981 ^ wire61207/Y (BUFx16f_ASAP7_75t_SL)
                        0.0219    0.0015    1.5324 ^ u_slice3/clk (dsa_slice)
                                 -0.0350    1.4974   clock uncertainty
                                  0.0000    1.4974   clock reconvergence pessimism
                                  0.1709    1.6684   library setup time
                                            1.6684   data required time
    -------------------------------------------------------------------------------------
                                            1.6684   data required time
                                           -1.7047   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0363   slack (VIOLATED)

The worst hold path at FF runs out of a slice into the L2 port's entry
bank. The slice launches at its clock pin (209.6 ps) plus its mean
register arrival (238.4 ps at FF), about 448 ps, while the entry
register's clock arrives at 520.6 ps, 42.6 ps after the top's mean
(478.0 ps). The same bank holds the port registers that miss the port-skew
limit (``u_l2_port.entries[1415]`` at 87.6 ps from the mean at SS)::

    Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_l2_port.entries[1712]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.8488    0.0205    0.0111    0.0111 ^ clk (in)
                        0.0130    0.0017    0.2096 ^ u_slice2/clk (dsa_slice)
         1    2.6894    0.0081    0.2860    0.4956 v u_slice2/l2q_data[127] (dsa_slice)
         2    2.4126    0.0098    0.0150    0.5106 v hold82864/Y (BUFx2_ASAP7_75t_R)
                        0.0099    0.0005    0.5111 v u_l2_port.entries[1712]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.5111   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    9.4190    0.0215    0.0130    0.0130 ^ clk (in)
         2   14.5668    0.0112    0.0322    0.1544 ^ wire61207/Y (BUFx16f_ASAP7_75t_SL)
         1    1.5934    0.0076    0.0123    0.4140 ^ u_l2_port.slice_lane[2].u_entry1.u_gate.u_icg/GCLK (ICGx2_ASAP7
                        0.0235    0.0059    0.5206 ^ u_l2_port.entries[1712]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.5286   clock uncertainty
                                 -0.0137    0.5149   clock reconvergence pessimism
                                  0.0065    0.5214   library hold time
                                            0.5214   data required time
    -------------------------------------------------------------------------------------
                                            0.5214   data required time
                                           -0.5111   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0103   slack (VIOLATED)

A trial of views that follow the edge
-------------------------------------

Since the single arcs are taken at the 100 ps limit, a trial wrote each
corner's slice model twice, with a sharp edge and with a 100 ps edge on
every data input, and made each setup and hold arc a table over the
constrained pin's transition (0 and 100 ps). On run 21's final database
and extraction (top session, slow and fast corners) setup read -20.4 ps
(TNS -130.1 ps) against -36.0 ps with the flow's views, the worst path now
``dt0_req_valid`` into ``u_port0.entry_bank[3]``'s gate, and the scan
inputs of ``u_slice3`` better than that. Flat timing reads ``scan_in[55]``
into ``u_slice3`` at -33.6 ps, so the tables are optimistic there: the
edge that the top computes at a slice pin sees the pin's capacitance but
not the slice's own wire behind it. The flow keeps the single arcs at the
limit, which read the same path at -36.3 ps. The trial's scripts were not
kept.
