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

# Gcells whose usage exceeds the adjusted capacity, summed over the signal
# layers. Detailed routing starts only from a global route without any.
proc check_overflow {stage} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows    [llength [$grid getGridY]]
  set tech  [ord::get_db_tech]
  lassign [split $::signal_layers -] bottom top
  set lowest  [[$tech findLayer $bottom] getRoutingLevel]
  set highest [[$tech findLayer $top] getRoutingLevel]
  set cells  0
  set tracks 0
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      continue
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$excess > 0} {
          incr cells
          set tracks [expr {$tracks + $excess}]
        }
      }
    }
  }
  puts [format "overflow %-12s %d gcells over capacity by %.0f tracks" $stage $cells $tracks]
  if {$cells > 0} {
    error "global route of the $stage left overflow"
  }
}

# Parasitics of the global routes. The first global route is timed with the
# constraints read above, on a tree without wires. With
# port_timing_parasitics_first they are read again on each estimate, which
# replaces the port budgets' reference register by one chosen on the routed
# tree, and the estimate follows once more for the loads that they set.
proc estimate_routes {} {
  estimate_parasitics -global_routing
  if {$::port_timing_parasitics_first} {
    read_constraints $::sdc_flow
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/5_route_congestion.rpt
check_overflow placement

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------

# With route_hold_missed_only the hold repairs leave alone the ends that
# already meet the margin, which they otherwise pad as well.
set route_hold_options [expr {$route_hold_missed_only ? $hold_repair_options : {}}]

estimate_routes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
detailed_placement
check_placement

# The repair adds about 2,000 hold buffers. An incremental update of their
# nets left a gcell over capacity where the first route had none, so the
# nets are routed again in full, which takes a few seconds.
global_route -allow_congestion -congestion_report_file $build_dir/5_route_congestion.rpt
check_overflow repair

# The full route moves wires of the clock tree and of nets that the repair
# did not touch, and on its estimates the worst end fell from 8 to 4 ps.
# Hold is therefore repaired again on the routes that detailed routing will
# follow, which adds about 2,200 hold cells, and the design is routed
# globally once more.
estimate_routes
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
detailed_placement
check_placement
global_route -allow_congestion -congestion_report_file $build_dir/5_route_congestion.rpt
check_overflow rerouted
estimate_routes
puts "hold on the kept global routes, ss and ff:"
report_worst_slack -min -digits 1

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
