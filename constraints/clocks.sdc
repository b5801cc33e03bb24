# ============================================================================
# clocks.sdc : clocks, uncertainty and derates
# ============================================================================

# Times are in ps. The mode file sets clk_period and reg_clk_period first.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
