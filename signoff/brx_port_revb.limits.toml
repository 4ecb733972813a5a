# brx_port_revb: one receive port, the hardened partition (revision B, narrower outline)
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 0.8                  # the partition's share of the block's 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x128 = 2.0, fakeram_256x64 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"             # at most the outline at RTL freeze, 85.968 x 150.000 um; narrower up to 54% starting utilization
max = 12895.3
