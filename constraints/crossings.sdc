# ============================================================================
# crossings.sdc : reset pins and clock-domain crossings
# ============================================================================

# The bound is one core clock period, in every mode (crossing_bound of
# speed.sdc).

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter only a two-flop
# synchronizer, so they have a skew bound instead of a budget and no hold check.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold                                 -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Core clock and register clock
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Each crossing is a synchronizer or a word held
# stable by the handshake, so it is bounded for skew and has no hold check.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold                                 -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold                                 -from [get_clocks reg_clk] -to [get_clocks clk]
