# ============================================================================
# eco.tcl : repair of the last violations on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

# This stage repairs timing and limits only. A logic change would need its
# cones copied in from the patched netlist, which it does not do.
if {[llength [glob -nocomplain eco/*.patch]] > 0} {
  error "eco/ holds logic patches, which this stage cannot apply"
}

read_db $build_dir/6_final.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

proc extract_and_count {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set ::setup_slack [worst_slack -max]
  set ::hold_slack  [worst_slack -min]
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set ::limit_faults [regexp -all -line {\(VIOLATED\)} $limits]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit faults" \
    $::setup_slack $::hold_slack $::limit_faults]
  expr {$::setup_slack < 0 || $::hold_slack < 0 || $::limit_faults > 0}
}

set repair_needed [extract_and_count]
if {!$repair_needed} {
  puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$repair_needed} {
  # Only new and resized cells may move, so the rest is locked around the
  # legalization and the masters are compared afterwards.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Each repair runs only for its own kind of miss, and setup repair changes
  # few cells at a time.
  remove_fillers
  global_route -start_incremental
  if {$limit_faults > 0} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup -few_cells -setup_margin $setup_margin
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_missed_only -hold_margin $hold_margin
  }

  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on the changed cells are routed again.
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted $net]} {
        dict set rerouted $net 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
  global_route -end_incremental
  detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build_dir/7_eco_drc.rpt -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement
  check_supplies
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/7_eco.v
if {$repair_needed} {
  extract_and_count
}
