Slice runs 10 and 11: the reset pin into the clock gates
========================================================

Run 10 (commit ddc21d9) took ``clk_wake`` through a flop for the root clock
gate. Its placed slice met timing (WNS +0.8 ps), but after the tree the root
gate's enable missed by 56.3 ps through ``rst_n``, the enable's other port
input::

                      495.1  495.1   clock network delay (propagated)
                      550.0 1045.1 v input external delay
                51.4   14.4 1228.6 ^ u_slice_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                      103.8 1279.8   clock network delay (propagated)
                      -72.4 1172.4   library setup time

Run 11 (commit ef720b6) took a held copy of the reset for the root gate as
well. Its placed slice missed by 5.7 ps, and after the tree and global
route the root gate met, but the unit clock gates, whose enables also hold
``~rst_n`` so that they run in reset, missed in the same way::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_dispatch.u_encoder_gate.u_icg
                      494.6  494.6   clock network delay (propagated)
                      550.0 1044.6 v input external delay
                91.6   19.1 1319.1 ^ u_dispatch.u_encoder_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                      232.3 1408.3   clock network delay (propagated)
                             -24.3   slack (VIOLATED)

The pin's budget counts from the registers' mean arrival (495 ps), while a
unit gate is clocked at about 230 ps, so 265 ps of the cycle is lost before
the reset's fanout of 100 or so gates and registers is buffered. The slice
now registers ``rst_n`` on entry and resets every unit from that flop
(commit 34a9140), which also leaves the slice in reset one cycle longer than
the pin; its ready outputs hold 0 until then.

=============================== ============ ============ ============
Figure                          Run 10 tree  Run 11 tree  Run 11 route
=============================== ============ ============ ============
WNS (slow corner)               -56.3 ps     -16.0 ps     -24.3 ps
TNS                             -56.3 ps     -34.2 ps     -91.8 ps
hold (fast corner)              +3.8 ps      +3.7 ps      +4.4 ps
total overflow                  n/a          n/a          0
cells                           74,261       73,324       73,865
cell area                       10,748 um2   10,684 um2   10,726 um2
=============================== ============ ============ ============

Run 11's other misses at global route were three ``l2q_addr`` bits from the
job queue's read pointer through the address adder (-21.1 ps at worst) and
three decoder and encoder paths within 1.4 ps. Run 11's detailed route went
ahead in a copy of its database, to measure routing time and violations,
while run 12 was built on the new RTL.
