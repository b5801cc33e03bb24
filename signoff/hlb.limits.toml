# ------------------------------------------------------------------
# hlb.limits.toml -- specification limits of the HLB block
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
max_delay_ns = 1.176

# Functional mode clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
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

# Functional port budgets
[[timing.port]]
name      = ["core*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["hdr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]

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

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 1.5 }

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 3.0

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
# Outline, fixed at RTL freeze: 46% utilization, 1.25:1
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 44700
max    = 44800
