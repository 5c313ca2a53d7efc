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
set signal_wire_scale 1.2
set_wire_rc -signal -resistance [expr {3.23151e-02 * $signal_wire_scale}] \
  -capacitance [expr {1.73323e-01 * $signal_wire_scale}]
set_wire_rc -clock -layer M4
