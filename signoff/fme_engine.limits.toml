# Bittern-FME engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 142000                 # ceiling: twice the corrected estimate of about 71,000 cells at synthesis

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

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Share of the 3% budget (at 1.25 times the heavier load) left to the partition, at the functional workload
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power estimates of the specification
[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_128x64 = 1.5 }

# Outline at the specification's 54% start utilization: 103.94 x 207.90 um, about 1% allowed for rounding
[[goal]]
figure = "die_area_um2"
max = 21800
