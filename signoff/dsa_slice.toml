include = "signoff/dsa_slice.limits.toml"
design = "designs/dsa_slice.json"
patience = 3

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/9_final.odb"
gds = "build/slice/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsa_slice.shift.sdc"]

# PORT BUDGETS
# The slice's ports face top-level registers up to 450 um away across the band.
# The derivation is in the specification, under Slice port budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MEMORIES
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]
lib = { slow = "build/sram_views/fakeram7_128x64.lib", fast = "build/sram_views/fakeram7_128x64.lib", typical = "build/sram_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]
lib = { slow = "build/sram_views/fakeram7_64x256.lib", fast = "build/sram_views/fakeram7_64x256.lib", typical = "build/sram_views/fakeram7_64x256.lib" }

# The slice is tested where it stands, so the top's return buffers are simulated too
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
lib = { slow = "build/sram_views/fakeram_256x128.lib", fast = "build/sram_views/fakeram_256x128.lib", typical = "build/sram_views/fakeram_256x128.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# STRUCTURE
# The slice's one writable register is SLICE_BIST, whose bit 0 starts the
# BIST, so the upper write-data bits are never read.
[[allow]]
what = "unread_input"
names = ["rb_wdata[1]", "rb_wdata[2]", "rb_wdata[3]", "rb_wdata[4]", "rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "SLICE_BIST has one field, bit 0; the register bus is 32 bits wide for reads"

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
