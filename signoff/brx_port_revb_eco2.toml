# ----------------------------------------------------------------------------
# brx_port_revb_eco2.toml : sign-off of ECO 2 in the partition, revision B
# ----------------------------------------------------------------------------

include = "signoff/brx_port_revb.limits.toml"
design = "build/eco2/brx_port.json"

[files]
synth = "build/eco2/brx_port/synth.v"
def   = "build/brx_port_revb_eco2/final.def"
gds   = "build/brx_port_revb_eco2/final.gds"

# ================================================================= Modes =====

[[mode]]
name = "func"
sdc  = ["constraints/brx_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brx_port_shift.sdc"]

# ================================================================ Macros =====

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

# Every port is registered on both sides, so a budget is what the top spends
# of the cycle: input 10 + 80 + 210 (branch mismatch, clock to output, top
# wire), output 210 + 40 + 10 (top wire, far setup, mismatch), and the ADC
# bus 350 + 40 + 10 (the block's budget, pin buffer and south drop, mismatch)
[[timing.port]]
name     = ["adc_data*"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["burst_*", "rst_n", "reg_in_*"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["sym_*", "reg_out_*"]
output_ns = [0.0, 0.260]

# The block's shift budget of 2.5 ns plus 0.5 ns along the top from its east
# edge
[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ================================================================= Scan =====

# The partition's reset comes registered from the top and is synchronous, so
# test mode has nothing to bypass here
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition keeps the block's scan interface, but its synchronous reset needs no test-mode bypass"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in and stitched in the layout, after the first global placement"

# ================================================================ Frozen =====

# ECO 2 changes only the wiring and the spare cells' connections of the
# released layout. The new nets and the branches route on M2 and M3, and
# their vias land on the cells' M1 pins, so M1 to M3 and V1 and V2 change.
# Nets that gain a load keep their wires, so their hops on M4 and M5 stay
# as released, and V3 and the layers above are held.
[frozen]
start  = "build/brx_port_revb/final.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO 2 on release 1.3's final layout of revision B"

# No cell is added, removed, moved or resized, and the rerouted nets are at
# most those that the plan's fix of the two soft bits can touch: six new
# nets, the two old next states of bit 0, the six next states that gain a
# load and the group's two tie nets
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16
