set design_name dsa_top
set rtl_files $::env(RTL_FILES)
set parameters [dict create]
set clock_period_ps 1176
set out_dir $::env(BUILD_DIR)

# The slices are hardened, so synthesis sees each as a box of its RTL ports.
set blackbox_libs {}
yosys -import
read_verilog -lib -sv $::env(SLICE_BOX_RTL)

source flow/common/synth.tcl
