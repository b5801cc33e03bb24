# ============================================================================
# route.tcl : global route, timing repair, antennas, detailed route
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/4_cts.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_route_congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_faults [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "antennas: $antenna_faults nets over the rules on the global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $build_dir/5_route_drc.rpt -verbose 1

set antenna_faults [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "antennas: $antenna_faults nets over the rules after detailed routing"
check_supplies

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
