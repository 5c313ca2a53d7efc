# WIRE MODEL FOR THE TOP'S ESTIMATES
# The kit's per-layer figures stay as they are, for the global route's
# estimate. The placement estimate of the top's signal wires takes the
# kit's averaged figures times 1.2: in top run 13 the global route's wires
# held 1.42 times the capacitance that the placement estimate gave them in
# all, and 1.1 times on nets of 2 to 10 fF, the rest being detours in the
# crowded band below the slices, which the lower placement density is meant
# to remove. Clock wires take M4's figures, the lowest and slowest layer
# that the tree may use (run 13 built its tree on M5's and its clock pins'
# slew rose from 225 to 318-460 ps on the routed estimate).
source $platform_dir/setRC.tcl
# The kit's wire figures stop at M7. M8 and M9 are drawn 0.040 um wide in
# its technology abstract, against M7's 0.032 um, and take M7's figures
# for the estimates, a little high on resistance. Extraction has its own.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.25311E-02 -capacitance 1.47030E-01
}
set signal_wire_scale 1.2
set_wire_rc -signal -resistance [expr {3.23151e-02 * $signal_wire_scale}] \
  -capacitance [expr {1.73323e-01 * $signal_wire_scale}]
set_wire_rc -clock -layer M4

# ROUTING ABOVE M7
# The clock nets run on M4 to M7, and the top's routing stops at M7 (top
# runs up to 15). TOP_CLOCK_LAYERS=M4-M9 opens the tracks between the M8
# and M9 supply straps, to signals as well as clock nets (the global and
# detailed route stages give the signals the clock's top layer).
# In top run 15 the global route took the clock nets of the band's upper
# half round its full horizontal tracks: one clock net of 68.6 um
# half-perimeter was routed over 256.8 um, and the gated groups, balanced
# to within 50 ps on the placement estimate, moved later by 35 to 244 ps,
# which set the worst setup and hold paths (-180.2 ps and -215.3 ps on the
# route's estimate). Top run 16 set the clock's range to M9 with the
# signals' at M7; the global router then put 3,015 signal nets on M8 and
# M9 but counted those layers whole, without the straps, and read -39.4 ps
# and -30.8 ps, a route that the detailed router could not make (348,112
# violations after its first pass). Top run 17, with the straps counted and
# 70% of the rest held back, used M8 little and read -250.0 ps and
# -211.9 ps, so the range is back at M7 until the band's horizontal tracks
# are relieved some other way.
set top_clock_layers M4-M7
# TOP_CLOCK_LAYERS sets another range for a comparison run.
if {[info exists ::env(TOP_CLOCK_LAYERS)]} {
  set top_clock_layers $::env(TOP_CLOCK_LAYERS)
}
