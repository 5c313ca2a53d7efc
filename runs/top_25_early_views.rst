Top run 25: early slice views for hold, and a rebuild on a new machine
=====================================================================

Run 25 is top run 24's flow with one change (commit 2c79ae8): the last
ECO stage (``flow/top/8_post.tcl``), the final timing
(``flow/top/9_final.tcl``) and sign-off's fast and typical corners read
early views of the slice, whose clock-to-output arcs are taken at the
earliest arrival. The stages before the last ECO are unchanged and their
databases are the same as run 24's.

Why the views read hold out of the slices too well
--------------------------------------------------

On run 24, flat timing (``scripts/flat_timing.sh``) reads fast-corner hold
at -9.2 ps from ``u_slice2/l2q_data[68]`` into
``u_l2_port.entries[1653]``, where the top's own timing through the
slice's fast view reads +1.5 ps. Two causes, both in the view writer:

- OpenSTA's ``write_timing_model`` builds every clock-to-output table
  from the latest arrival at the output (its search for clocked output
  paths takes the max path only). A view made that way is right for setup
  and optimistic for hold by the spread between the latest and earliest
  arrival at the output's driver, which at the slice's outputs is up to
  14.5 ps at the fast corner, 20.05 ps at the typical and 31.04 ps at the
  slow.
- The arrivals it starts from carry the slice constraints' 5 fF output
  load (``set_load`` is applied after the parasitics were read, and the
  timer keeps it on the reduced net), and the table then adds the top's
  own load on top: about 3 ps counted twice at the outputs that matter.

Fix: ``flow/common/views.tcl`` writes, beside each latest-arrival view
``dsa_slice_CORNER.lib``, an early view ``dsa_slice_CORNER_min.lib``: the
outputs' ``set_load`` is set to 0, the parasitics are read again (or
estimated again), the model is written again, and each clock-to-output
table is moved down by the gap between the latest and earliest arrival
at the output's driver pin, edge by edge. The latest-arrival views come
out byte for byte as before, so the floorplan, routed ECO and ECO stages
keep their hashes and databases.

A probe on run 24's final database, with the early views read in place of
the latest-arrival views at the fast and typical corners: fast hold
-11.3 ps worst (``u_l2_port.entries[1653]`` at -11.08 ps, 1.9 ps on the
safe side of flat timing's -9.2 ps), 170 endpoints under 0 ps (TNS
-783 ps) and 288 under 4 ps; typical hold -3.4 ps (5 endpoints under
0 ps); slow hold +1.6 ps. The last ECO stage therefore
has misses to mend that run 24's last ECO could not see.

Sign-off's configuration (``signoff/dsa_top.toml``) reads the slow view
for the slow corner (setup binds there, and it is the latest-arrival view)
and the early views at the fast and typical corners.

First try, on run 24's build
----------------------------

The last ECO stage ran on run 24's routed ECO database with the early views
(``8_post_report.rpt``)::

    before: setup -5.2 ps (TNS -7.9 ps), hold -12.5 ps (TNS -786.4 ps)
    setup round 0: 9 cells to SLVT, setup -2.8 ps; 1 flop, setup +1.7 ps
    hold rounds: 23 + 2 cells to a slower threshold, hold -12.5 ps
    capturing flops swapped: 198
    after the swaps: setup +1.7 ps, hold -9.3 ps (TNS -382.7 ps)
    buffer rounds: 266, 129, 26 and 1 buffers (422), kept for setup 0
    legalization: largest displacement 1.2 um
    nets routed again: 6,027 (the global router rerouted 618)

Its detailed route (12 threads) took 37 minutes for its first pass, with
12,276 violations, at 30.7 GB. The machine was then replaced and the build
folder lost with it, before the route ended: this try has no final
figures.

The slice's RTL comparison under signoff 1.6d
---------------------------------------------

``signoff run signoff/dsa_slice.toml --only rtl --out
build/signoff_slice_rtl -j 2`` on slice run 14's final netlist passes
(7 of 7 items, 603 s), with the note that nothing fails under the pending
row. The row ``dsa_slice:rtl`` is removed from ``signoff/pending``. The
full slice sign-off that followed had passed every check up to ``bench``
(3,210 s) when the machine was replaced.

Rebuild on the new machine
--------------------------

The build folder starts empty. ``make ci`` in a fresh clone with an empty
home folder, at commit 2c79ae8: ``8 passed, 0 failed``.

Every stage repeats slice run 14 and top run 24 to the tenth of a
picosecond (stage reports):

========================= ============================ ============================
Stage                     Earlier run                  This build
========================= ============================ ============================
slice global route        -17.2 / -17.6 / +3.0         -17.2 / -17.6 / +3.0
slice final               +0.1 / 0 / +0.3              +0.1 / 0.0 / +0.3
slice detailed route      0 violations                 0 violations, 0 antennas
top global route          -49.9 / -3,901.7 / -58.3,    -49.9 / -3,901.7 / -58.3,
                          88,158 cells                 88,158 cells
top hold stage            +4.7 ps                      +4.7 ps
top detailed route        0 violations                 0 violations
top ECO swaps             540                          540
top routed ECO, before    setup +0.4, hold -33.6       setup +0.4, hold -33.6
========================= ============================ ============================

(setup WNS / TNS / hold WNS, in ps.)

The slice took 1 h 42 min from synthesis to GDS (its detailed route on
5 threads beside the top's early stages), and the top 2 h 20 min from
synthesis to the end of its detailed route (14 threads, partly beside the
slice's route and sign-off).

Slice sign-off
--------------

``signoff run signoff/dsa_slice.toml -j 3 --record`` on this build, in
51 minutes::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dsa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures equal slice run 14's (``runs/signoff.csv`` is
unchanged): setup +0.117 ps, hold +0.285 ps, 29.668 mW at the peak
workload, 63,707 cells after synthesis. A first attempt straight after
``make slice-final`` failed 17 checks at once, because the SRAM views
without power groups that sign-off reads had not been written
(``there is no file build/sram_views/fakeram7_128x64.lib``). The make
targets ``slice-final`` and ``top-final`` now write them too.

``make ci`` in a fresh clone at commit 81705c4, after the make change: ``8 passed, 0 failed``.

Top run 25 to its final database
--------------------------------

The routed ECO stage repeats run 24 (its reroute took 1 h 25 min on
14 threads with the machine otherwise idle, no violation), and the last
ECO stage repeats the first try's report line for line (setup -5.2 to
+1.7 ps, hold -12.5 to -9.3 ps after the swaps, 422 pin buffers, 6,027
nets routed again). Its route ended with no violation after 1 h 9 min
(10,968 violations after the first pass), and no antenna violation
(ANT-0001, ANT-0002). The final timing (``9_final.rpt``), with the
latest-arrival slow view and the early fast view::

    setup_wns_ps 2.1
    setup_tns_ps 0.0
    hold_wns_ps 1.4

``python3 scripts/vt_share.py build/top/9_final.v``: SLVT 4.38% of
95,894 instances (4,203), within 28%.

Own checks and sign-off on run 25
---------------------------------

- ``scripts/flat_timing.sh --corner slow --threads 2`` passes: setup
  +0.1 ps, hold +5.5 ps, skew across the hierarchy 78.1 ps.
- ``scripts/flat_timing.sh --corner fast --threads 2`` fails on hold
  -0.6 ps (TNS -0.9 ps, two endpoints): ``dt3_req_data[36]`` into
  ``u_port3.entries[351]`` and ``dt2_req_data[185]`` into
  ``u_port2.entries[185]``. These are top paths from ports, whose input
  delay counts from the clock at a slice register
  (``u_slice3/u_input.u_beats.entries[2][74]``, 437.6 ps flat). The
  hops out of the slices into the L2 port, -9.2 ps on run 24, now meet
  (worst out of a slice +2.6 ps). Skew 76.2 ps.
- ``signoff run signoff/dsa_top.toml -j 12 --record``: lock, size,
  placement, structure, bench, equiv, grid, design, crossings, coverage,
  rtl, parasitics, electrical, corners, slack (36 of 36), gatesim (24 of
  24), macros, power, lvs, mutants, ir and routing pass. DRC, clocks and
  the verdict were still running when this was written.
