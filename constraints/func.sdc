# ============================================================================
# func.sdc : functional mode
# ============================================================================

set constraints [file dirname [info script]]

set clk_period     1176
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

# scan_out carries no function while scan_en is low, so it is not timed here.
# Its shift timing is in shift.sdc.
set_false_path -to [get_ports scan_out*]
