Top run 26: a wider hold margin on paths from the input ports
=============================================================

Run 26 is top run 25's flow with one change (commit 314a0e0): in the last
ECO stage (``flow/top/8_post.tcl``) the buffers on capturing pins take,
besides every endpoint under the 4 ps hold margin, every endpoint of a
path from an input port under 8 ps. The stages before the last ECO are
unchanged, and this build repeats their databases (below).

Why
---

On run 25, flat timing at the fast corner (``scripts/flat_timing.sh
--corner fast``) failed on hold by 0.6 ps on two paths from ports into
the port entry registers (``dt3_req_data[36]`` into
``u_port3.entries[351]``, ``dt2_req_data[185]`` into
``u_port2.entries[185]``), where the top's final timing read no hold
slack below +1.4 ps. The ports' input delay counts from the clock at the
mean-arrival register, which the constraints place in a slice
(``u_slice3/u_input.u_beats.entries[2][74]``). Sign-off and the flow read
that register's latency from the slice's timing view; flat timing reads
it through the slice's own tree, 437.6 ps at the fast corner, and the
two readings differ by a few picoseconds. A path from a port has setup
slack of hundreds of picoseconds (input delay 470 ps of a 1,176 ps
period), so a BUFx2 on its capturing pin costs nothing. The margin of
8 ps covers the 2 ps or more between the two readings on run 25 and
keeps the 4 ps margin of the other paths on top.

A fourth build from an empty folder
-----------------------------------

The build folder was empty again at the start of this run (a new machine),
and both levels were built from committed files, slice and top side by
side: the top's synthesis at once, its floorplan to route on the slice's
early views once slice global route was done, and the top's ECO stages
once the slice's final database was there.

- Slice: global route -17.2 / +3.0 ps, final timing (``9_final.rpt``)
  setup +0.1 ps, hold +0.3 ps, as run 14. Synthesis to GDS took 1 h
  48 min beside the top's first stages.
- Slice sign-off, ``signoff run signoff/dsa_slice.toml -j 3 --record``
  beside the top's route: ``SIGNOFF PASS dsa_slice: 27 passed``, 56 min,
  setup +0.117 ps, hold +0.285 ps, 29.668 mW; ``runs/signoff.csv`` came
  out unchanged.
- Top: global route -49.94 / -58.29 ps as runs 24 and 25; the hold stage
  inserted 4,330 hold buffers and 160 input pads; the route ended with 0 violations
  (3 after the ninth pass), 3 h 5 min after the top's synthesis began.
- Top ECO swaps (``8_eco.log``): 540 threshold swaps, setup +0.4 ps,
  hold -33.6 ps, as runs 24 and 25.

The routed ECO stage ended (before its route: setup 0.0 ps, hold +8.0 ps;
2,826 cells changed; its route ended with 0 violations), and the last ECO
stage (``8_post.log``) read setup -5.2 ps and hold -12.5 ps on that route's
extraction, +1.7 / -9.3 ps after its threshold swaps (as run 25), and put
524 buffers on capturing pins in four rounds (332, 155, 34 and 3; 128 of
them on endpoints of paths from input ports), against run 25's 422. Its
route's first pass left 14,046 violations (run 25: 10,968). The machine was
stopped while that route ran, and the build folder was lost with it: run
26's final timing, flat timing and sign-off were never read. The next build
(``runs/top_27_route_guard.rst``) ran on a new machine that does not repeat
these databases.
