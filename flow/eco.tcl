# ============================================================================
# eco.tcl : repair of the last violations on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

# The stage repairs timing and limits on the routed database that the logic
# change wrote, or on the release's final database where there is none.
set start_stage [env_or ECO_START 6_final]

# A hold target in ps counts every end under it as a miss and repairs it up
# to the target. Without one, only ends under 0 are misses, and they are
# repaired to the clock stage's margin.
set hold_target [env_or ECO_HOLD_TARGET ""]
if {$hold_target eq ""} {
  set hold_floor 0
  set hold_aim   $hold_margin
} elseif {[string is double -strict $hold_target] && $hold_target >= 0} {
  set hold_floor $hold_target
  set hold_aim   $hold_target
} else {
  error "ECO_HOLD_TARGET is a hold slack in ps, not '$hold_target'"
}

read_db $build_dir/$start_stage.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set ::clock_tree_built 1
if {!$port_timing_parasitics_first} {
  read_constraints $sdc_flow
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------------

# The router's own extraction reads hold up to 6 ps better than OpenRCX,
# which sign-off uses, so a repair to its figures leaves ends under the
# target. The layout is extracted from its DEF by OpenRCX in an OpenROAD
# session instead, as for the hand-off SPEF, and read for each corner.
proc extract_and_count {def spef} {
  set stem [file rootname $spef]
  set handle [open ${stem}_extract.tcl w]
  puts $handle [list read_lef $::tech_lef]
  foreach vt $::vt_flavours {
    puts $handle [list read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::macro_cells {
    puts $handle [list read_lef $::platform_dir/lef/$macro.lef]
  }
  puts $handle [list read_def $def]
  puts $handle [list read_liberty $::lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
  puts $handle [list source $::platform_dir/setRC.tcl]
  puts $handle [list define_process_corner -ext_model_index 0 rules]
  puts $handle [list extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules]
  puts $handle [list write_spef $spef]
  close $handle
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads $::threads -exit ${stem}_extract.tcl \
                >& ${stem}_extract.log}]} {
    error "extraction of $def failed, see ${stem}_extract.log"
  }
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }

  # As in the sign-off, the constraints follow each SPEF, so that the port
  # budgets take their reference register on the extracted tree. A second
  # read replaces that register. The SPEF is read once more, because a load
  # set after the first arrival query reaches the timer only through it.
  if {$::port_timing_parasitics_first} {
    read_constraints $::sdc_flow
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $::corners] {
      read_spef -corner $corner $spef
    }
  }
  set ::setup_slack [worst_slack -max]
  set ::hold_slack  [worst_slack -min]
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set ::limit_faults [regexp -all -line {\(VIOLATED\)} $limits]
  tee -quiet -variable ends [list report_checks -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$::hold_floor - 1e-3}] -format end]
  set ::hold_misses [regexp -all -line {^\S+.*\s[-0-9.]+ \((MET|VIOLATED)\)$} $ends]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d ends under %.1f ps, %d limit faults" \
    $::setup_slack $::hold_slack $::hold_misses $::hold_floor $::limit_faults]
  expr {$::setup_slack < 0 || $::hold_slack < $::hold_floor || $::limit_faults > 0}
}

set repair_needed [extract_and_count $build_dir/$start_stage.def $build_dir/7_eco_before.spef]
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

  # After a logic change the release's cells stay as they are and where they
  # are, so the repair only adds buffers and sizes the cells that it brought.
  set added_file $build_dir/${start_stage}_added.txt
  if {[file exists $added_file]} {
    set handle [open $added_file]
    set added_names [dict create]
    foreach name [split [string trim [read $handle]] \n] {
      dict set added_names $name 1
    }
    close $handle
    set kept {}
    foreach inst [$block getInsts] {
      if {![dict exists $added_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend kept $inst
      }
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    puts "eco: [llength $kept] release cells kept as they are"
  }

  # Each repair runs only for its own kind of miss, and setup repair changes
  # few cells at a time.
  remove_fillers
  global_route -start_incremental
  if {$limit_faults > 0} {
    repair_design
  }
  if {$setup_slack < 0} {
    repair_timing -setup {*}$setup_repair_options -setup_margin $setup_margin
  }
  # The repairs above can speed up short paths, such as scan enable buffers,
  # so hold is timed again before its repair.
  if {[worst_slack -min] < $hold_floor} {
    repair_timing -hold {*}$hold_repair_options -hold_margin $hold_aim
  }

  if {[info exists kept]} {
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
  }

  set changed {}
  set locked  {}
  set added   [dict create]
  set resized [dict create]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      dict incr added $master
    } elseif {[dict get $masters $name] ne $master} {
      lappend changed $inst
      dict incr resized "[dict get $masters $name] to $master"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {label counts} [list added $added resized $resized] {
    foreach master [lsort [dict keys $counts]] {
      puts [format "eco: %-8s %5d %s" $label [dict get $counts $master] $master]
    }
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
  set drc_report $build_dir/7_eco_drc.rpt
  file delete $drc_report
  detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $drc_report -verbose 1

  set antenna_faults [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
  puts "eco: $antenna_faults nets over the antenna rules"

  filler_placement $fill_cells
  global_connect
  check_placement
  check_supplies
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

# The router leaves its report empty when no violation is left. A missing
# report counts as a failed route.
proc check_route_report {file} {
  if {![file exists $file]} {
    error "detailed routing wrote no report $file"
  }
  if {[file size $file] > 0} {
    set handle [open $file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    error "detailed routing left violations ($markers markers) in $file"
  }
  puts "eco: detailed route clean"
}

# Every signal net with a driver and a load has wires.
proc check_routed {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] nets have no wires, among them [lrange $open 0 4]"
  }
  puts "eco: every signal net routed"
}

if {$repair_needed} {
  check_route_report $drc_report
  if {$antenna_faults > 0} {
    error "$antenna_faults nets break the antenna rules after the ECO route"
  }
}
check_routed

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/7_eco.v

# A target that the repair did not reach is reported. A real miss stops the
# stage, after the database is written for inspection.
if {$repair_needed} {
  extract_and_count $build_dir/7_eco.def $build_dir/7_eco.spef
  if {$setup_slack < 0 || $hold_slack < 0 || $limit_faults > 0} {
    error "the ECO left timing or limit violations"
  }
  if {$hold_slack < $hold_floor} {
    puts [format "eco: hold %.1f ps stays under the target of %.1f ps" $hold_slack $hold_floor]
  }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# With the sign-off's order the worst port paths of the final layout are
# written as this session times them, to be set beside the sign-off's.
if {$port_timing_parasitics_first} {
  set handle [open $build_dir/7_eco_ports.txt w]
  puts $handle [format "%-6s %-5s %-8s %10s  %s" corner check ports "slack ps" "worst path"]
  foreach {corner check} {ss max ff min} {
    foreach group {core* hdr_* pt_*} {
      foreach direction {input output} {
        set ports [get_ports -quiet $group -filter "direction == $direction"]
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $ports -path_delay $check -corner $corner]
        } else {
          set paths [find_timing_paths -to $ports -path_delay $check -corner $corner]
        }
        if {![llength $paths]} {
          error "no timed path at the $direction ports $group"
        }
        set path [lindex $paths 0]
        puts $handle [format "%-6s %-5s %-8s %10.3f  %s -> %s" $corner $check "$group [string range $direction 0 end-3]" \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $handle
}
