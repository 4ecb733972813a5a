# brx: the top level with eight brx_port partitions (revision A)
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.2                  # the top's share of the block's 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"  # soft decisions per cycle on the FEC stream, all eight ports busy
min = 7.9

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 779.760 x 166.000 um
max = 129440.2
