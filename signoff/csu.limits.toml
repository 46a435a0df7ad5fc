# csu: targets of the charge spreader specification

kind = "block"
kit  = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each bank counts 1.5 mW at full load
[power]
macro_mw.fakeregfile_128x64 = 1.5

# clocks: the named register clock comes ahead of "*"
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# atom stream, west edge
[[timing.port]]
name      = "atom_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# mesh stream, east edge
[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AXI4-Lite, north edge, on the register clock
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# throughput: 64 update slots per atom at even dimensions
[[goal]]
figure = "bench_updates_per_cycle"
min    = 4
max    = 8

[[goal]]
figure = "update_slots_per_atom"
value  = "bench_cycles_per_atom * bench_updates_per_cycle"
max    = 64.0

# readout: one 256-bit beat per cycle while the FFT block is ready
[[goal]]
figure = "bench_readout_cycles_per_beat"
max    = 1.0

# outline fixed at RTL freeze: 200.016 x 155.52 um, 1.3:1 at 47% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 31106.0
max    = 31107.0
