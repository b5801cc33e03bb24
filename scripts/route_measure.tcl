# ============================================================================
# route_measure.tcl : global route and track profile of a database
# ============================================================================

# The router passes no arguments to a script, so TRACK_DB names the
# database and TRACK_PREFIX the output files. The thread count is left to
# the command line.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl

if {![info exists ::env(TRACK_DB)] || $::env(TRACK_DB) eq ""} {
  error "TRACK_DB names no database"
}
set database $::env(TRACK_DB)
if {![file isfile $database] || ![file readable $database]} {
  error "cannot read database $database"
}
set prefix [env_or TRACK_PREFIX [file rootname $database]_tracks]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $database
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
source $flow_dir/track_profile.tcl

# Regions first, so that a floorplan without its bank row fails before the
# route.
set regions [track_regions]
puts "track regions: [dict keys $regions]"

read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global route, as the routing stage's first
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file ${prefix}_congestion.rpt

# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------

report_track_profile $prefix
