# ============================================================================
# budgets.sdc : functional port budgets by interface
# ============================================================================

# Budgets count from the mean clock arrival at the port registers. Their
# values are those of speed.sdc.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Core ports 0 to 7
# ----------------------------------------------------------------------------

set core_inputs  [get_ports core* -filter "direction == input"]
set core_outputs [get_ports core* -filter "direction == output"]

set_input_delay  {*}$core_clock -max $core_budget $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Header ingress and write-back
# ----------------------------------------------------------------------------

set header_inputs  [get_ports hdr_* -filter "direction == input"]
set header_outputs [get_ports hdr_* -filter "direction == output"]

set_input_delay  {*}$core_clock -max $header_budget $header_inputs
set_input_delay  {*}$core_clock -min 0   $header_inputs
set_output_delay {*}$core_clock -max $header_budget $header_outputs
set_output_delay {*}$core_clock -min 0   $header_outputs

# ----------------------------------------------------------------------------
# Pass-through bus
# ----------------------------------------------------------------------------

set pass_inputs  [get_ports pt_in_*]
set pass_outputs [get_ports pt_out_*]

set_input_delay  {*}$core_clock -max $pass_budget $pass_inputs
set_input_delay  {*}$core_clock -min 0   $pass_inputs
set_output_delay {*}$core_clock -max $pass_budget $pass_outputs
set_output_delay {*}$core_clock -min 0   $pass_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clock -max 4000 $register_inputs
set_input_delay  {*}$reg_clock -min 0    $register_inputs
set_output_delay {*}$reg_clock -max 4000 $register_outputs
set_output_delay {*}$reg_clock -min 0    $register_outputs
