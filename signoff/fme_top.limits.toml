# Bittern-FME unit top: limits from the specification
kind = "block"
kit = "asap7"
cells = 146000                 # ceiling: twice the corrected estimate of about 73,000 cells of the top's own logic at synthesis

# Core clock, functional and at-speed BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Core clock in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# TAP clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4 read master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Candidate input and result output
[[timing.port]]
name = ["cand_*", "res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# TAP pins, 40% of the TCK period at the pins
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist"]
against = "pin"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Share of the 3% budget (at 1.25 times the heavier load) left to the top, at the functional workload
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates of the specification
[power]
macro_mw = { fakeram_256x128 = 2.0 }

# 4K60 luma: at most 144 cycles of clk a block, from the sustained 2:1 workload
[[goal]]
figure = "bench_block_cycles"
max = 144

# Outline: four engines at their 54% outline, channels of at most 10 um and the 80 um spine, 290.04 x 422.01 um, about 1% allowed for rounding
[[goal]]
figure = "die_area_um2"
max = 123500
