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

The routed ECO stage, the last ECO stage and the final stage were running
when this part of the record was written.
