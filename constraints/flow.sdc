# ============================================================================
# flow.sdc : synthesis and layout constraints
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/speed.sdc
set reg_clk_period 10000
source $constraints/clocks.sdc

# scan_en and the resets stay free here, unlike in the sign-off modes, so that
# the layout builds the scan_en tree and repairs hold on the shift paths.

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# The layout times paths only from inputs that have a delay, so each reset
# pin gets one of 0 on its own clock here. The bound of crossings.sdc then
# applies from 0, as in sign-off, where the pins have no delay.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports are timed on the functional clocks with the share of the
# period that the tester gives in shift (4 ns of 10 ns), so chains 0 to 14
# and scan_en get 40% of the clk period and chain 15 gets 4 ns on reg_clk. The
# register domain's scan_en loads count as a crossing from clk.
set scan_core_inputs  [delete_from_list [get_ports scan_in*]  [get_ports scan_in[15]]]
set scan_core_outputs [delete_from_list [get_ports scan_out*] [get_ports scan_out[15]]]

set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0    [get_ports scan_en]
set_input_delay  {*}$core_clock -max $scan_budget $scan_core_inputs
set_input_delay  {*}$core_clock -min 0    $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0    $scan_core_outputs
set_input_delay  {*}$reg_clock  -max 4000 [get_ports scan_in[15]]
set_input_delay  {*}$reg_clock  -min 0    [get_ports scan_in[15]]
set_output_delay {*}$reg_clock  -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$reg_clock  -min 0    [get_ports scan_out[15]]
