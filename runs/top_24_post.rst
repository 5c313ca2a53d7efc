Top run 24: the routed ECO's hold repair to 8 ps, and a last ECO on its new route
================================================================================

Run 24 continues top run 23's build (slice run 14; the top's stages up to
the ECO swaps repeat run 22 exactly) from the routed ECO stage
(``flow/top/8_fix.tcl``), whose hold repair now works to 8 ps under a cap
of 5% of the instances (f5fd24e), and adds a last ECO stage,
``flow/top/8_post.tcl`` (cf39cce and the commit of this record), which
reads the extraction of the routed ECO's new route and mends what that
route took back.

Routed ECO stage
----------------

The stage's report (``8_fix_report.rpt``)::

    before: setup 0.4 ps, hold -33.6 ps, 7 slew and 0 capacitance violations
    clock cells to SLVT: 102
    after the clock swaps: setup 2.5 ps, hold -33.7 ps, 7 slew and 0 capacitance violations
    far registers moved: 14
    after the setup repair: setup 14.7 ps, hold -37.6 ps, 0 slew and 0 capacitance violations
    after the repairs, before routing: setup 0.0 ps, hold 8.0 ps, 0 slew and 0 capacitance violations
    2826 cells changed or added
    wires of 92667 nets removed

The hold repair found 2,863 endpoints under 8 ps and inserted 2,816
buffers, within the cap (RSZ-0046, RSZ-0032). It takes setup down to
0.0 ps: the repair keeps setup only at zero. A probe of the same stage with
a 4 ps margin (``FIX_PROBE=1``, stopped before the route) found 888
endpoints and inserted 908 buffers, to the same setup of 0.0 ps and hold
of +4.0 ps, as in run 22.

The full reroute took 2 h 16 min on 14 threads (31.3 GB at its peak,
beside the slice's sign-off) and ended with no violation; no antenna
violation (``8_fix_route.log``, ANT-0001/0002). On the extraction of the
new route (``8_fix.spef``) the top reads setup -5.2 ps (TNS -7.9 ps) and
hold -6.1 ps (TNS -17.5 ps). Against run 22 (setup 0.0 to -10.0 ps, hold
+4.0 to -6.0 ps over the same kind of reroute), setup lost 5.2 ps and hold
14.1 ps on its worst endpoint: the reroute takes back up to about 14 ps of
hold whatever the margin, so a margin alone cannot close the top.

Last ECO on the new route
-------------------------

``flow/top/8_post.tcl`` works on the routed ECO's own extraction with
changes that keep the wires, to margins of 3 ps of setup and 4 ps of hold:
cells of failing setup paths to SLVT; the launching and capturing flops of
those paths to the flavour that helps them most; cells of hold paths one
flavour slower, path by path, kept only if setup and the worst hold hold;
capturing flops of hold paths to their best flavour. Hold misses left after
that get a BUFx2 on the capturing pin, and only the nets of those buffers
and of the cells within a micron of them are routed again.

Its first run passed the margins to ``find_timing_paths`` in the timer's
own units, so that they acted as zero: it took setup from -5.2 to -2.8 ps
(9 cells to SLVT) and hold from -6.1 to +0.4 ps (3 cells slower, 2
capturing flops) and inserted no buffer. The final timing of that run
read setup -2.8 ps (TNS -2.8 ps, one endpoint) and hold +0.4 ps. The one
setup path left ran from the input ``dt0_req_valid`` into
``dt0_req_ready``, every cell on it SLVT but the LVT capturing flop,
whose clock arrives at 708.8 ps against a mean of 804.6 ps. The project's
routed ECO script of the slice and the top's swaps (``flow/common/eco.tcl``)
has the same fault in its hold rounds and is listed as a known weakness.

With the margins in ps and the flops of setup paths added, the stage's
report (``8_post_report.rpt``)::

    before: setup -5.2 ps (TNS -7.9), hold -6.1 ps (TNS -17.5)
    setup round 0: 9 cells to SLVT, setup -2.8 ps, hold -6.1 ps
    flops of failing setup paths to another flavour: 1, setup 1.7 ps, hold -6.1 ps
    hold round 0: 25 cells one flavour slower, setup 1.7 ps, hold -1.2 ps
    capturing flops to another flavour: 21
    after the swaps: setup 1.7 ps (TNS 0.0), hold 1.4 ps (TNS 0.0)
    buffer round 0: 4 capturing pins
    buffer round 1: 3 capturing pins
    buffers on capturing pins: 7; kept for setup: 0; slice inputs left: 0
    nets routed again: 117

The seven buffers went on the D inputs of five entry registers of
``u_port3`` (``entries[579]``, ``[894]``, ``[909]``, ``[926]`` and
``[1241]``, fed from the ``dt3_req_*`` inputs), two of them with a second
buffer from the later round (final netlist, ``post_pad_*``). The route of the 117 nets ended with no violation
after 1 h 14 min on 14 threads (569 violations after the first pass, 386
after the second, 5 after the third; 32.0 GB at its peak), and no antenna
violation (``8_post.log``, ANT-0001/0002): its first passes still visit
the whole die.

Final timing of the top's own (``9_final.rpt``, on the final
extraction)::

    setup_wns_ps 2.2
    setup_tns_ps 0.0
    hold_wns_ps 3.6

=============================== ============ ============ ============
Figure                          Run 22       Run 24, 1st  Run 24
                                             last ECO     last ECO
=============================== ============ ============ ============
routed ECO, before its route    0.0 / +4.0   0.0 / +8.0   0.0 / +8.0
on the routed ECO's new route   -10.0 / -6.0 -5.2 / -6.1  -5.2 / -6.1
after the last ECO's swaps      n/a          -2.8 / +0.4  +1.7 / +1.4
final                           -10.0 / -6.0 -2.8 / +0.4  +2.2 / +3.6
=============================== ============ ============ ============

(setup WNS / hold WNS in ps, the top's own timing.)

The worst setup path is still ``dt0_req_valid`` into ``dt0_req_ready``
(+2.2 ps), the next ones ``u_port2.read_select[0]`` into the request
crossbar's ``req_data`` registers (+9.8 ps). The worst hold paths are
scan hops inside ``u_port2``'s entry bank (+3.6 ps) and request inputs into
``u_port3``'s entries (+3.7 ps).

Slice sign-off, second run under signoff 1.6d
---------------------------------------------

The slice's sign-off was run again on the same build beside the routed
ECO (``signoff run signoff/dsa_slice.toml -j 2 --record``, 2 h 11 min),
with the ``tool:`` row for its RTL comparison in ``signoff/pending``:
``SIGNOFF OPEN dsa_slice (not signed off): 26 passed; open: rtl``. The
``rtl`` check fails as before (28 of 614 outputs, 420 of 13,193 next
states, 112 RTL and 2 netlist registers unpaired, 7,839 s), and every
recorded figure is unchanged (setup +0.12 ps, hold +0.29 ps, 29.668 mW).

Top sign-off
------------

``signoff run signoff/dsa_top.toml -j 12 --record`` on run 24, read first while
its DRC, clock and level checks were still running (1 h 9 min in): 21
checks pass, among them structure, equiv, rtl, gatesim (24 of 24), power,
electrical, parasitics, corners, mutants, LVS, IR and routing. The slack
check fails only on the two pending rows for the top's setup and hold::

    FAIL  slack        36 of 38 items passed, 1203 s
            fail pending/setup/func/SS: nothing fails under the pending row dsa_top:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row dsa_top:slack:hold/*: remove the row

Its worst slack in each mode and corner (``timing/MODE/CORNER`` reports):

====== ====== ========= ======================================================
Mode   Corner Slack ps  Path
====== ====== ========= ======================================================
func   SS     +1.8      ``dt0_req_valid`` into ``dt0_req_ready`` (setup)
func   TT     +148.2    the same path (setup)
func   FF     +230.6    the same path (setup)
func   SS     +14.3     ``scan_in[77]`` into ``landing_lane[1].entry1[12]`` (hold)
func   TT     +9.3      ``cfg_size_base[76]`` into ``l2r_data[218]`` (hold)
func   FF     +2.5      ``dt3_req_tile[17]`` into ``u_port3.entries[620]`` (hold)
shift  SS     +842.3    ``u_reg_port.xfer_rdata[26]`` into ``reg_rdata[26]`` (setup)
shift  all    as func   the same hold paths as in func
====== ====== ========= ======================================================

The two rows are removed from ``signoff/pending``. The run then finished
in 1 h 36 min: ``SIGNOFF FAIL dsa_top (not signed off): 27 passed; failed:
slack; open: levels``. DRC (3 of 3, 74 min), clocks (16 of 16: the port
skew and clock slew that run 21 missed are met), constrained, sdc and
goals pass too. ``levels`` is open because the slice's own sign-off is
OPEN on its ``tool:`` row (``dsa_slice: build/signoff/dsa_slice/report.json
says OPEN``). Recorded figures (``runs/signoff.csv``): setup +1.807 ps,
hold +2.456 ps, power 137.625 mW at the peak workload, cell area
14,356.3 um2, wire 2,045,240 um.

With the two rows removed, the slack check alone
(``signoff run signoff/dsa_top.toml --only slack -j 6 --out
build/signoff_top_slack``, 17 min) passes: ``PASS  slack  36 of 36 items
passed``, setup +1.807 ps and hold +2.456 ps; that run's verdict is
``SIGNOFF PARTIAL``, since it runs one check. A full run with the rows
removed has not been made; from the checks above, its verdict would rest
on ``levels``, open while the slice's ``tool:`` row stands.

Own checks on run 24
--------------------

- ``scripts/flat_timing.sh --threads 2`` (slice run 14 in every slice):
  slow setup +0.1 ps, hold +5.5 ps; fast hold -9.2 ps (TNS -524.2 ps)
  out of ``u_slice2``'s ``l2q_data`` registers into the L2 port's
  entries (``u_slice2/l2q_data[68]`` into ``u_l2_port.entries[1653]``),
  which the top's own timing through the slice's fast view reads at
  +1.5 ps and more; skew across the hierarchy 78.1 ps slow and 76.2 ps
  fast, within 100 ps (run 21: 110.5 ps). The row ``flat_timing`` in
  ``signoff/pending`` carries these figures.
- ``scripts/scan_flush_top.sh build/top/9_final.odb build/slice/9_final.odb``:
  all 85 chains pass as stitched.
- ``python3 scripts/vt_share.py build/top/9_final.v``: SLVT 4.40% of
  95,479 instances (4,203).
- ``python3 scripts/ir_total.py build/signoff/dsa_slice/report.json
  build/signoff/dsa_top/report.json``: VDD 0.329% + 1.532% = 1.861%,
  2.327% at 1.25 times peak; VSS 2.254%; under 3%, passes.
- ``scripts/idle_power.sh`` on the two sign-off reports: idle standard-cell
  power 6.678 mW against 97.704 mW at the peak workload for the block (top
  5.750 of 14.952 mW; slice 0.232 of 20.688 mW), 6.83%, within 15%; passes.

The layout picture ``dsa_top_route.png`` shows run 24's final database.
