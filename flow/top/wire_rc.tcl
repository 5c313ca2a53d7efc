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
# The clock nets' range reaches M9. In top run 15 the clock nets ran on M4
# to M7, and the global route took them round the full horizontal tracks
# of the band's upper half, below the slices' pins: one clock net of 68.6
# um half-perimeter was routed over 256.8 um, 150 um of it on M7, and one
# clock gate's branch grew from 29.6 to 67.4 fF of wire. The gated groups,
# balanced to within 50 ps of one another on the placement estimate, moved
# later by 35 to 244 ps, which set the worst setup and hold paths.
# With the clock's range up to M9 the global router takes M9 as its top
# layer for every net ("Max routing layer: M9"), so the signals use the
# tracks between the M8 and M9 supply straps too: in top run 16, 3,015
# signal nets and 52 clock nets had guides on M8 or M9 (208 mm of signal
# guides on M8), M5's demand fell from 24% to 9%, and the global route's
# estimate read setup -39.4 ps and hold -30.8 ps, against -180.2 ps and
# -215.3 ps in run 15.
# TOP_CLOCK_LAYERS sets another range for a comparison run.
set top_clock_layers M4-M9
if {[info exists ::env(TOP_CLOCK_LAYERS)]} {
  set top_clock_layers $::env(TOP_CLOCK_LAYERS)
}
