# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_constraints $sdc_flow

check_macros
check_supplies
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# Unconstrained endpoints are judged once the chains close every scan input.
check_constraints

# ----------------------------------------------------------------------------
# Port buffers and placement with the chains
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -incremental -density $place_density

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

# The fanout limit also builds the tree that scan_en needs to reach every
# flop.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
puts "setup at ss:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $build_dir/3_place_hold.rpt

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The global route runs after the database is written, so that the clock
# tree stage starts from placement alone.
global_route -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt
report_track_use $build_dir/3_place_tracks.txt
