Top runs 7 to 11: the slices' clock wake across the band
========================================================

From run 7 on, the top is laid out on early views of the slice, written from
its global route with estimated parasitics, whose clock-tree arcs carry the
slice's mean register arrival (run 6). Runs 7 to 10 were stopped after the
clock tree, each on a finding that changed the flow or the RTL.

Run 7 hung one return-buffer SRAM on a leaf of the tree that serves the
clock gates and the slices, because a slice's clock pin passed for a
register in the leaf search, and the SRAM's read path missed by 494 ps. The
SRAMs now hang below the builder's register tree (``clk_regs``).

Run 8 balanced well: the slices' clock pins at 270 to 330 ps, the top's
registers at about 800 ps, so that the slices' registers (their pins plus
about 430 ps) sit within the top's. Its hold repair then ran out of buffers
after 13,200 (``RSZ-0060``), 15,360 endpoints having failed before repair,
nearly all scan inputs between neighbours on different gated branches; the
hold repair may now use half the cell count. After the setup repair one path
still missed by 209.9 ps, from a slice's ``l2r_ready`` output through the
return buffer's next-valid term back into the same slice's ``clk_wake``::

  304.9  ^ u_slice0/clk (dsa_slice)
  997.6  ^ u_slice0/l2r_ready (dsa_slice)
 1573.1  ^ u_slice0/clk_wake (dsa_slice)
 1363.2    data required time
 -209.9    slack (VIOLATED)

The slice samples ``clk_wake`` in a flop at its clock root, about 100 ps
after its pin, while its outputs leave from registers at the mean arrival,
so a path out of a slice and back into its ``clk_wake`` has about 850 ps
less the band's wire. Each wake term was rewritten as the same function of
held state alone (commit ac3259b). Run 9 then missed by 146.1 ps through the
FLUSH raise, which waits on the slices' ``flush_done``; the term became the
pending flag ``flush_busy`` (commit 04afff2). Run 10 missed by 72.3 ps from
a port FIFO's read select through the crossbar's arbitration for the far
slice; the request term became a held beat or any non-empty port FIFO
(commit d21d6ed), a superset of the grant that needs no arbitration.

=============================== ============ ============ ============
After the tree, setup repaired  Run 8        Run 9        Run 10
=============================== ============ ============ ============
worst path into ``clk_wake``    -209.9 ps    -146.1 ps    -72.3 ps
from                            l2r_ready    flush_done   port select
=============================== ============ ============ ============

Run 11 carries all three changes.

Run 11
------

With all three changes the setup repair after the tree met every path
(+0.03 ps); after hold repair and legalization the top read -7.1 ps of setup
(TNS -15.7 ps) and -87.8 ps of hold::

    [INFO RSZ-0046] Found 15921 endpoints with hold violations.
        final |       0 |   17950 |            0 |    +1.0% | -86.801 | -64417.465 | u_response_xbar.skid_lane[2].ready$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 17950 hold buffers.

Its clock pins' slew reached 224.9 ps, and the scan-enable pins of the port
FIFOs showed a slew of 336 ns: ``scan_en`` had never been buffered, because
placement's ``repair_design`` leaves alone a net that case analysis holds.
The global route then met it as one net of 17,065 pins and spent its extra
passes on overflow::

    [WARNING GRT-0281] Net scan_en_buffered3118 has a large fanout of 17065 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.

The route was stopped, and placement now releases ``scan_en`` and
``test_mode`` for the repair, as the slice's does (commit 53cb245). Run 12
starts again from placement.

Run 12
------

Run 12 starts from placement with ``scan_en`` and ``test_mode`` buffered.
After the tree, setup met (+0.1 ps) and hold read -80.7 ps at SS, on a scan
input whose chain neighbour is clocked 167 ps earlier on the top's gated
tree::

                      653.1  653.1   clock network delay (propagated)
                 ...  764.7 v u_return_buffer.landing_lane[3].full[0]$_SDFF_PN0_/SI
                      820.1  820.1   clock network delay (propagated)
                              -80.7   slack (VIOLATED)

The registers on the top's own tree spread from about 650 to 1,000 ps,
because the port FIFOs, crossbars and landing buffers sit behind 54 unit
clock gates of 256 to 317 registers each, which the builder balances only
coarsely against the free registers. The global route then removed its
overflow in 12 extra passes and 28 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2193639        949740           43.30%             0 /  0 /  0
    M4             2180042        971707           44.57%             0 /  0 /  0
    Total         12267404       4258991           34.72%             0 /  0 /  0

The electrical repair after it had run 30 minutes without a line of
progress when the session's time ran short, and the run was stopped there.
Not done: the repairs after global route, detailed route, the ECO with the
routed slice's views, GDS and sign-off of the top.

=============================== ============ ============
Figure                          Run 11 tree  Run 12 tree
=============================== ============ ============
WNS (slow corner)               -7.1 ps      +0.1 ps
hold (fast and slow corners)    -87.8 ps     -80.7 ps
worst clock-pin slew            224.9 ps     224.9 ps
cells                           79,233       79,606
cell area                       12,235 um2   12,352 um2
global-route overflow           n/a          0
=============================== ============ ============
