# Ferrierite-VIT top level: the block specification's limits at the top
kind = "block"
kit = "asap7"

# Planned 25,000 cells of top logic; twice that, since synthesis settings alone move the count by half
cells = 50000

[limits]
# 3% static drop per rail is shared out: 1% inside a lane, 2% at the top
ir_drop_pct = 2.0

[routing]
# The top routes on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, 600 MHz, divided from clk and forwarded on axi_clk
[[timing.clock]]
name = ["clk_axi*"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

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

# Event ingress, west edge
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Candidate windows, south edge
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Results to the host DMA, notch edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# AXI4-Lite at 600 MHz, notch edge, timed from the forwarded clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# ACS cells per lane as the configuration register reports it: accepted 4 to 12
[[goal]]
figure = "bench_acs_cells"
min = 4
max = 12

# At N = 8 an alignment, traceback included, takes at most 3,400 cycles:
# 256 events of 96/N cycles leave 328 cycles for traceback and every other step
[[goal]]
figure = "alignment_cycles_beyond_recurrence"
value = "bench_alignment_cycles - 24576 / bench_acs_cells"
max = 328

# Outline at RTL freeze: the L's bounding box, 807.3 by 403.65 um, set by two rows of lane outlines,
# the 40 um west spine and 10 um edge margins
[[goal]]
figure = "die_area_um2"
max = 325870
