# Ferrierite-VIT lane partition: the block specification's limits at the lane level
kind = "block"
kit = "asap7"

# Planned 32,000 cells a lane; twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 3% static drop per rail is shared out: 1% inside a lane, 2% at the top
ir_drop_pct = 1.0

[routing]
# Lanes route on M1 to M6; M7 is the top's, M8 and M9 carry power
top_layer = "M6"

[power]
# SRAM power assumed for IR drop
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.5

# Functional clock, 1.2 GHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift, 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 115.236 by 171.720 um, the one lane outline at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 19790
