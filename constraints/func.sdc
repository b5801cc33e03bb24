# ============================================================================
# func.sdc : functional mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/speed.sdc
set reg_clk_period 10000
source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $constraints/ports.sdc
source $constraints/budgets.sdc
source $constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports keep their shift budgets of 4 ns. Chain 15 runs on reg_clk.
set scan_core_inputs  [delete_from_list [get_ports scan_in*]  [get_ports scan_in[15]]]
set scan_core_outputs [delete_from_list [get_ports scan_out*] [get_ports scan_out[15]]]

set_input_delay  {*}$core_clock -max 4000 $scan_core_inputs
set_input_delay  {*}$core_clock -min 0    $scan_core_inputs
set_output_delay {*}$core_clock -max 4000 $scan_core_outputs
set_output_delay {*}$core_clock -min 0    $scan_core_outputs
set_input_delay  {*}$reg_clock  -max 4000 [get_ports scan_in[15]]
set_input_delay  {*}$reg_clock  -min 0    [get_ports scan_in[15]]
set_output_delay {*}$reg_clock  -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$reg_clock  -min 0    [get_ports scan_out[15]]

# scan_in reaches only SI pins, which capture while scan_en is high. The
# equivalence check holds scan_en at 0 and proves that no register depends
# on scan_in then, so its paths are false in this mode.
set_false_path -from [get_ports scan_in*]

# scan_out carries no function while scan_en is low, so it is not timed here.
# Its shift timing is in shift.sdc.
set_false_path -to [get_ports scan_out*]
