# ------------------------------------------------------------------
# hlb_compact.limits.toml -- limits of the HLB compact derivative
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size
cells = 50000

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

[timing]
# Crossing and asynchronous input bound: one core clock period
max_delay_ns = 1.000

# Functional mode clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Functional port budgets, the same share of the period as at 850 MHz
[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name      = ["hdr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode: every port against the 10 ns tester clock
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------
# Power, routing and drop
# ------------------------------------------------------------------

# Memory power of the 850 MHz grade scaled to 1 GHz, added to the macros' Liberty power
[power]
macro_mw = { fakeram_256x128 = 4.71, fakeregfile_128x64 = 1.77 }
workload = "test=workload"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 3.0

# The block's share of the 3% drop: 2% of the 0.63 V SS supply
[[goal]]
figure = "ir_drop_mv"
max    = 12.6

# ------------------------------------------------------------------
# Throughput: one header in and one out every four cycles
# ------------------------------------------------------------------

[[goal]]
figure = "bench_in_cycles_per_header"
max    = 4.0

[[goal]]
figure = "bench_out_cycles_per_header"
max    = 4.0

# ------------------------------------------------------------------
# Outline: at most 38,000 um2 of die (release 2.1: 44,752 um2), long side
# east-west, aspect 1.05:1 to 1.30:1
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 38000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.05
max    = 1.30

# ------------------------------------------------------------------
# Power on the workload at TT, as release 2.1
# ------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 100.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 32.0
