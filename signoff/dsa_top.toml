include = ["signoff/dsa_top.limits.toml", "signoff/dsa_top.bumps.toml"]
design = "designs/dsa_top.json"
patience = 6

[files]
synth = "build/top/1_synth.v"
odb = "build/top/9_final.odb"
gds = "build/top/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsa_top.shift.sdc"]

# MEMORIES AND THE HARDENED SLICE
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
lib = { slow = "build/sram_views/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128.lib", typical = "build/sram_views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]
lib = { slow = "build/sram_views/fakeram7_128x64.lib", fast = "build/sram_views/fakeram7_128x64.lib", typical = "build/sram_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]
lib = { slow = "build/sram_views/fakeram7_64x256.lib", fast = "build/sram_views/fakeram7_64x256.lib", typical = "build/sram_views/fakeram7_64x256.lib" }

# The slow corner reads the slice view whose clock-to-output arcs take the
# latest arrival, for setup; the fast and typical corners read the early
# views, whose arcs take the earliest, for hold (setup there has over 140 ps
# of slack, and flat timing checks both at the slow and fast corners).
[[macro]]
name = "dsa_slice"
lef = "build/top/views/dsa_slice.lef"
gds = "build/slice/9_final.gds"
lib = { slow = "build/top/views/dsa_slice_slow.lib", fast = "build/top/views/dsa_slice_fast_min.lib", typical = "build/top/views/dsa_slice_typical_min.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# CLOCK-DOMAIN CROSSINGS
# The register port runs a four-phase handshake between reg_clk and clk. The
# request and acknowledge levels pass two-flop synchronisers, and the address,
# write data and read data are held while they do.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_ack_sync.async_in", "u_reg_port.waiting"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "the block's resets are asynchronous to both clocks and pass a reset synchroniser each"

[[crossing]]
scheme = "reset"
from = ["core_up"]
reason = "the core side's out-of-reset level, synchronised into reg_clk before the register port answers core registers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_reg_port.xfer_write"]
reason = "held from the request until the acknowledge, and taken on clk only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_rdata"]
reason = "held on clk while the acknowledge is high, and taken on reg_clk only after the acknowledge synchroniser"

# POWER
# The peak figure is the workload run's sustained window. The idle-power
# check runs the same check with the idle run and its window instead.
[vars]
power_run = "workload"
power_from = "window_start_ns"
power_to = "window_end_ns"

[power]
workload = "test=$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
