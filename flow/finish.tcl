# ============================================================================
# finish.tcl : fill, extraction, final database and netlist
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/5_route.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set ::clock_tree_built 1
if {!$port_timing_parasitics_first} {
  read_constraints $sdc_flow
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------

extract_parasitics {*}$extract_timing_options -ext_model_file $platform_dir/rcx_patterns.rules

# The constraints follow the extraction, as in the sign-off, so that the
# port budgets take their reference register on the extracted tree. The
# extraction runs again for the loads that they set.
if {$port_timing_parasitics_first} {
  read_constraints $sdc_flow
  set_propagated_clock [all_clocks]
  extract_parasitics {*}$extract_timing_options -ext_model_file $platform_dir/rcx_patterns.rules
}
puts "setup at ss, hold at ss and ff, extracted:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/6_final_electrical.rpt
report_checks -path_delay max -corner ss -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/6_final_setup.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 \
  > $build_dir/6_final_hold.rpt
report_design_area

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# An estimate with the timer's default activity and the macros' own Liberty
# power, fed over the M9 pins at the slow corner's supply.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss
}
