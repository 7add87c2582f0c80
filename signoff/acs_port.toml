# ============================================================================
# acs_port.toml : sign-off configuration of the root-port partition
# ============================================================================

include = "signoff/acs_port.limits.toml"
design  = "designs/acs_port.json"

# Gate-level runs of this size are slow: every time-out of sign-off is
# taken three times over.
patience = 3

[files]
synth = "build/acs_port/1_synth.v"
def   = "build/acs_port/final.def"
gds   = "build/acs_port/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/acs_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acs_port.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every port is registered inside the partition. The root ports take the
# top's 300 ps pin budget, its wire and its pin buffer in the north band as
# their outside delay (397 ps at inputs and 377 ps at outputs in the SDC,
# at least the 330 ps held here).
# Every other port keeps a quarter of the period between pin and flop, and
# the top owns the other three quarters.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["xbar_*", "up_*", "ring_*", "port_id*", "rst_n", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ---------------------------------------------------------------- power
# Activity for power comes from the workload program alone, with the ring at
# its own 10 ns period (the bench's runs take it at 0.9 ns to save time,
# which would run it faster than its constraint). The window is the steady
# permutation traffic that the program measures for throughput.
[power]
workload = "+test=workload +ring_ns=10 +timeout_us=300"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
