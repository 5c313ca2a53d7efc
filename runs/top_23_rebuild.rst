Top run 23: rebuild from an empty build, and the slice's sign-off under signoff 1.6d
================================================================================

Run 23 is the whole design built again by make from committed files on a
new machine, with an empty build folder: slice run 14's flow, then the top
on the same flow as run 22, except that the routed ECO stage
(``flow/top/8_fix.tcl``, commit bc911e9) now repairs setup by sizing and
buffering to a 12 ps margin before its full reroute, and repairs hold to a
12 ps margin in place of 4 ps. Run 22 lost about 10 ps of each to that
reroute (setup 0.0 to -10.0 ps, hold +4.0 to -6.0 ps).

Reproduction
------------

Every stage that finished repeats the figures of slice run 14 and top
run 22 to the tenth of a picosecond (stage reports):

========================= ==================== ====================
Stage                     Earlier run          This build
========================= ==================== ====================
slice global route        -17.2 / -17.6 / +3.0 -17.2 / -17.6 / +3.0
slice ECO, final          +0.1 / 0 / +0.3      +0.1 / 0.0 / +0.3
top placement (setup)     n/a                  -0.4 ps, 66,162 cells
top clock tree            -139.7 ps            -139.7 ps
top global route          -49.9 / -3,901.7 /   -49.9 / -3,901.7 /
                          -58.3, 88,158 cells  -58.3, 88,158 cells
top hold stage            +4.7 ps              +4.7 ps
========================= ==================== ====================

(setup WNS / TNS / hold WNS, in ps.)

Run times on this machine: the slice's detailed route took 1 h 58 min on
5 threads (26.1 GB at its peak); the top's detailed route, on 14 threads,
took 47.7 minutes for its first pass, 27.5 for its second and 11.5 for its
third (28.2 GB at its peak), beside the slice's sign-off.

Slice sign-off under signoff 1.6d
---------------------------------

``signoff run signoff/dsa_slice.toml -j 2 --record`` on this build, in
2 h 1 min: ``SIGNOFF FAIL dsa_slice (not signed off): 26 passed; failed:
rtl``. Every other check passes (among them DRC, LVS, routing, slack 36 of
36 with setup +0.12 ps and hold +0.29 ps, IR, power 29.668 mW, equiv,
gatesim 24 of 24, coverage), with the same recorded figures as run 14. The
``rtl`` check, which the earlier sign-off of the same netlist passed,
fails::

    FAIL  rtl          3 of 6 items passed, 6508 s
            fail outputs: 28 of 614 outputs differ from the RTL: l2q_mask[1], l2q_mask[2], ...
            fail registers: 420 of 13193 registers' next states differ from the RTL: u_dispatch.u_encoder.field_mask[31], u_dispatch.u_encoder.lane_shift[10], ...
            error macros: 1 of 752 macro inputs are undecided, with differences elsewhere: u_cache.u_data0.u_mem/addr_in[5]
            note: 112 registers of the RTL have no partner: u_return.u_decoder.tile_first_end[0][1], ...
            note: 2 registers of the final netlist have no partner: u_dispatch.u_encoder.beat_end[0], u_dispatch.u_encoder.beat_end[1]
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The RTL is unchanged since the freeze (d21d6ed) and the netlist is rebuilt
from it; equiv (final netlist against the synthesis netlist) and all 24
gate simulations pass. The check's list of points not proved
(``rtl/points.txt``) holds 28 unmatched outputs, 420 unmatched and 111
undecided registers, 1 undecided macro input, and 114 registers found in
one design only. The 28 outputs are ``l2q_mask`` bits 1 to 7 of each byte:
the RTL loads the register with ``32'hFF << {offset, 3'b000}``, so each
byte's bits are always equal, and synthesis keeps one flop a byte
(``l2q_mask[0]$_DFFE_PP_``, ``[8]``, ``[16]``, ``[24]``) and drives the
other seven bits from it through buffers. The check's help says merged
registers are handled; this version does not pair them, so the row in
``signoff/pending`` is a ``tool:`` row. In the synthesis netlist the decoder's
``tile_first_end`` array keeps only bits 2 to 7 of each entry as flops
(``u_return.u_decoder.tile_first_end[0][2]$_DFFE_PP_`` and so on), and
the encoder has flops named after the RTL wires ``beat_end`` and
``lane_shift``: synthesis has renamed or recoded these registers, and this
version of the check does not pair them. An own check stands in: ``scripts/rtl_lockstep.sh`` runs the RTL and
the final netlist (written from ``9_final.odb``) side by side in Icarus
under the same random functional-mode inputs and compares every output but
the scan outputs after each edge. A faulty copy of the netlist with the
output buffer of ``rb_ack`` made an inverter fails it (284 mismatches in
300 cycles). Its first version drove L2 returns at random: from cycle 377
the netlist's response outputs went unknown where the RTL's were known
(942,726 bits in 2,000 cycles, no bit different). A dump of the RTL at
cycle 370 showed the return decoder's ``d1_valid`` and ``d2_valid``
unknown, with the descriptor code: returns that no read asked for make the
decoder read descriptors that were never written, which the RTL's
if-statements resolve and the gates carry. The specification's L2 returns
one sector a read, in order, so the bench now offers a return only while a
read is outstanding and holds it until taken. With that, 2,000 cycles
pass: 1,193,752 output bits compared, none unknown, none different (req_ready
high in 793 cycles, rsp_valid 294, l2q_valid 1,330, rb_ack 256). A run of
20,000 cycles (``scripts/rtl_lockstep.sh build/slice/9_final.odb 20000``)
passes too: 12,245,752 bits compared, none unknown, none different.

The next step on the project's side is to keep the flip-flops' names through synthesis
(split nets and rename each flop's output wire before mapping), which means
a new layout of both levels. The item stands in ``signoff/pending`` as
``dsa_slice:rtl``.

Top run 23 status
-----------------

The top's detailed route finished with no violation and no unrouted net
(``8_route.rpt``) and no antenna violation, 2 h 10 min on 14 threads. The ECO swaps repeat run 22 (540 threshold swaps;
before the routed ECO: setup +0.4 ps, hold -33.6 ps, 7 slew pins). The
routed ECO stage's report, as far as it had come when this was written::

    clock cells to SLVT: 102
    after the clock swaps: setup 2.5 ps, hold -33.7 ps, 7 slew and 0 capacitance violations
    far registers moved: 14
    after the setup repair: setup 14.7 ps, hold -37.6 ps, 0 slew and 0 capacitance violations

The setup repair reaches its 12 ps margin with 16 resizes, 15 of them
threshold swaps. The hold repair to 12 ps then failed::

    [INFO RSZ-0046] Found 6635 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1980 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    after the repairs, before routing: setup 4.1 ps, hold -25.3 ps, 0 slew and 0 capacitance violations
    2373 cells changed or added
    wires of 93075 nets removed

Diagnosis: a 12 ps margin puts 6,635 endpoints inside it, and the stage's
cap of 2% of the instances (1,980 buffers) runs out before the worst are
reached; run 22's 4 ps margin fitted under the same cap. The buffers also
took setup from 14.7 to 4.1 ps. So run 23 goes into its reroute with hold
at -25.3 ps, worse than run 22's +4.0 ps, and cannot close hold. The
stage now asks for 8 ps under a cap of 5%, the hold stage's cap; that is
for the next run and has not been run. The reroute, the final timing and
the top's sign-off of run 23 had not finished when this was written: the
reroute's first pass ended with 42,547 violations after about an hour, and
its later passes would end past this session's close.
