# ----------------------------------------------------------------------------
# brx_revb.toml : sign-off of the top level, revision B
# ----------------------------------------------------------------------------

include = "signoff/brx_revb.limits.toml"
design = "design.json"

[files]
synth = "build/brx/synth.v"
def   = "build/brx_revb/final.def"
gds   = "build/brx_revb/final.gds"

# ================================================================= Modes =====

[[mode]]
name = "func"
sdc  = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brx_shift.sdc"]

# ================================================================ Macros =====

# The hardened partition, from its own layout of this revision
[[macro]]
name  = "brx_port"
lef   = "build/brx_port_revb/brx_port.lef"
gds   = "build/brx_port_revb/final.gds"
lib   = { slow = "build/brx_port_revb/brx_port_slow.lib", typical = "build/brx_port_revb/brx_port_typical.lib", fast = "build/brx_port_revb/brx_port_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ========================================================== Port budgets =====

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name     = ["adc*"]
modes    = ["shift"]
input_ns = [0.0, 0.350]

[[timing.port]]
name      = ["grant_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["fec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Chains shift at 100 MHz and take a quarter of the cycle outside the block
[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 2.5]

# ============================================================= Crossings =====

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer of their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while the chains shift"

# The ring master's request and acknowledge form a four-phase handshake,
# each side seeing the other through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.u_node.req", "u_ring_master.ack"]
reason = "four-phase handshake of the ring master, one two-stage synchronizer each way"

# The ring node sees the core's reset, so that a request cut by it gets an
# error response
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.core_stage2"]
reason = "the core's released reset, passed to the ring node through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.u_node.msg"]
to     = ["u_ring_master.cmd_*"]
reason = "the message stands while the request is high, and the core loads it only once the synchronized request has risen"

# In the functional mode every flop takes its functional input, so a chain's
# data reaches only the unselected scan inputs and the scan output ports,
# whose data no one reads
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "with scan_en at 0 the scan inputs reach only the unselected scan inputs of the partitions' chains"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.resp_data", "u_ring_master.resp_error"]
to     = ["u_ring_master.u_node.msg"]
reason = "the response is written only in the cycle that raises the acknowledge and stands until the synchronized request has fallen, a reset of the core included, and the ring node loads it only while the synchronized acknowledge is high"

# ============================================================ Structure =====

[[allow]]
what   = "unread_input"
names  = ["grant_data[59]", "grant_data[60]", "grant_data[61]"]
reason = "bits 61 to 59 of a grant descriptor are reserved and ignored (interface specification, grant descriptor)"

# ================================================================= Scan =====

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in and stitched in the layout, after the first global placement"
