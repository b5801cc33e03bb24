# ============================================================================
# writeback_hold_delta.sdc : clock of the write-back hold delta
# ============================================================================

# The delta is synthesized alone, so its inputs come from registers of the
# routed database over long wires, and its outputs feed that database's logic.
create_clock -name clk -period 1176 [get_ports {clk gate_clk}]

set_input_delay  300 -clock clk [delete_from_list [all_inputs] [get_ports {clk gate_clk}]]
set_output_delay 600 -clock clk [all_outputs]
