# Slice 3's root clock gate 300 ps slow, as if its clock pin were fed the long way round.
set gate u_slice3/u_slice_gate.u_icg
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 300
