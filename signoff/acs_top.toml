# ============================================================================
# acs_top.toml : sign-off configuration of the unit's top level
# ============================================================================

include = ["signoff/acs_top.limits.toml", "signoff/acs_top.power.toml"]
design  = "designs/acs_top.json"

# Gate-level runs of this size are slow: every time-out of sign-off is
# taken three times over.
patience = 3

[files]
synth = "build/acs_top/1_synth.v"
def   = "build/acs_top/final.def"
gds   = "build/acs_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/acs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acs_top.shift.sdc"]

# ---------------------------------------------------------------- partition
[[macro]]
name = "acs_port"
lef  = "build/acs_port/views/acs_port.lef"
gds  = "build/acs_port/views/acs_port.gds"
lib  = { slow = "build/acs_port/views/acs_port.slow.lib", typical = "build/acs_port/views/acs_port.typical.lib", fast = "build/acs_port/views/acs_port.fast.lib" }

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
# Each partition draws what its own power run on port-26 measured over the
# same window (188.73 mW); without it the partitions count as drawing
# nothing, and the top's IR drop leaves their current out.
macro_mw.acs_port = 188.73
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ---------------------------------------------------------------- crossings
# The ring head's two asynchronous FIFOs and the reset control are the only
# places where ring_clk and core_clk meet (specification, section 7).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_head.u_in_fifo.rd_gray", "u_ring_head.u_in_fifo.wr_gray",
          "u_ring_head.u_out_fifo.rd_gray", "u_ring_head.u_out_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_ctl.u_ring_pin.stage1", "u_reset_ctl.u_ring_pin_at_core.stage1"]
reason = "asynchronous ring reset pin, synchronized on each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_ctl.u_core_pin.stage1", "u_reset_ctl.u_core_pin_at_ring.stage1"]
reason = "asynchronous core reset pin, synchronized on each clock"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctl.head_hold", "u_reset_ctl.ring_hold_q"]
reason = "each clock's reset hold, passed to the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_head.u_in_fifo.mem"]
to     = ["u_ring_head.seg_out_data"]
reason = "FIFO words; the register loads only on a FIFO read, which the synchronized write pointer allows once the word is written"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_head.u_out_fifo.mem"]
to     = ["u_ring_head.ring_out_data"]
reason = "FIFO words; the register loads only on a FIFO read, which the synchronized write pointer allows once the word is written"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "scan data, used only in shift mode; in the functional mode scan_en holds every scan flop on its data input"
