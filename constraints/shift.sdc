# ============================================================================
# shift.sdc : scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/speed.sdc
set clk_period     10000
set reg_clk_period 10000
source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Shift holds scan_en high and both resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $constraints/ports.sdc
source $constraints/crossings.sdc

# ----------------------------------------------------------------------------
# Tester budgets
# ----------------------------------------------------------------------------

# Every port has 4 ns on the tester clock. Chain 15 and the register port
# belong to reg_clk, the rest to clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set core_inputs [get_ports {hdr_* pt_in_* core* scan_in* scan_en} -filter "direction == input"]
set core_inputs [delete_from_list $core_inputs [get_ports scan_in[15]]]
set core_outputs [get_ports {hdr_* pt_out_* core* scan_out*} -filter "direction == output"]
set core_outputs [delete_from_list $core_outputs [get_ports scan_out[15]]]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs
set_input_delay  {*}$reg_clock  -max 4000 $reg_inputs
set_input_delay  {*}$reg_clock  -min 0    $reg_inputs
set_output_delay {*}$reg_clock  -max 4000 $reg_outputs
set_output_delay {*}$reg_clock  -min 0    $reg_outputs
