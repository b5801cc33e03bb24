# ============================================================================
# recover.tcl : power recovery on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/6_final.odb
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
# Timing on extracted wires
# ----------------------------------------------------------------------------

# As in the ECO stage, the layout is extracted from its DEF by OpenRCX in an
# OpenROAD session, whose figures match sign-off, and read for each corner.
proc extract {def spef} {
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

  # The constraints follow the SPEF, so that the port budgets take their
  # reference register on the extracted tree, and the SPEF is read once
  # more for the loads that they set.
  if {$::port_timing_parasitics_first} {
    read_constraints $::sdc_flow
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $::corners] {
      read_spef -corner $corner $spef
    }
  }
}

# Share of SLVT among the standard cells, fill, decap and taps left out
proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

proc limit_violations {} {
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all -inline -line {^\S+(?=\s.*\(VIOLATED\)$)} $limits
}

proc report_figures {label} {
  puts [format "recover: %-6s setup ss %6.1f ps, hold ss %6.1f ps, hold ff %6.1f ps, SLVT %.2f%%, %d limit faults" \
    $label [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff] \
    [slvt_share] [llength [limit_violations]]]
}

# ----------------------------------------------------------------------------
# Timer figures
# ----------------------------------------------------------------------------

# With recover_public_commands the stage reads each figure from a report
# command and calls no internal function of the timer. At 0 it keeps the
# internal functions that release 2.1 was built with, so that the release
# rebuilds the same database. Each gives the same figure as its report:
#   sta::sta_to_db_inst, the database instance of a timer cell, which the
#   database also finds by the cell's full name.
#   sta::instance_power at the command scene, which is the setup corner. The
#   report prints 17 digits, which give back the same double.
#   sta::find_equiv_cells, after sta::make_equiv_cells, the cells of one
#   function by area and then by name. The report leaves out restricted
#   cells and lists by leakage, so its names are sorted again. Of a
#   restricted master it lists only the master, but the layout holds none.
#   sta::max_slew_check_slack_limit and max_capacitance_check_slack_limit,
#   the worst ratio of slack to limit. The report prints that pin's slack
#   and limit in full, and their ratio is the same double.
proc db_instance {cell} {
  if {$::recover_public_commands} {
    return [[ord::get_db_block] findInst [get_full_name $cell]]
  }
  sta::sta_to_db_inst $cell
}

# Total power of each cell in turn, in W. A report takes about 3 ms, so the
# cells share one. It escapes the brackets inside a name, and the JSON
# doubles each backslash, so names are compared without them.
proc cell_powers {cells} {
  if {!$::recover_public_commands} {
    return [lmap cell $cells {lindex [sta::instance_power $cell [sta::cmd_scene]] 3}]
  }
  tee -quiet -variable text [list report_power -instances $cells -scene [lindex [dict keys $::corners] 0] \
    -digits 16 -format json]
  set totals [dict create]
  foreach {match name total} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-+.e0-9]+)} $text] {
    dict set totals [string map {\\ {}} $name] $total
  }
  lmap cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $totals $name]} {
      error "report_power gave no total for $name"
    }
    dict get $totals $name
  }
}

# Names of the cells of the same function as a master, itself included
proc equivalent_cells {master} {
  if {!$::recover_public_commands} {
    return [lmap cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {$cell name}]
  }
  if {![dict exists $::equivalents $master]} {
    tee -quiet -variable text [list report_equiv_cells $master]
    if {![regexp {The following (\d+) cells are equivalent to} $text -> count]} {
      error "report_equiv_cells gave no list for $master"
    }
    set names [regexp -all -inline -line {^\S+_ASAP7_75t_\S+(?=\s+[0-9.]+\s)} $text]
    if {[llength $names] != $count} {
      error "report_equiv_cells listed $count cells for $master and [llength $names] were read"
    }
    dict set ::equivalents $master [lsort $names]
  }
  dict get $::equivalents $master
}
set equivalents [dict create]

# Worst ratio of slack to limit over all pins, for max_slew or
# max_capacitance
proc limit_share {kind} {
  if {!$::recover_public_commands} {
    return [sta::${kind}_check_slack_limit]
  }
  tee -quiet -variable text [list report_check_types -$kind -digits 20 -no_line_splits]
  if {![regexp -line {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $text -> limit slack]} {
    error "report_check_types gave no worst $kind pin: $text"
  }
  expr {$slack / $limit}
}

extract $build_dir/6_final.def $build_dir/6_recover_before.spef
report_figures before
set hold_before [worst_slack -min]

# ----------------------------------------------------------------------------
# Cells kept as they are
# ----------------------------------------------------------------------------

# Loads of a net that pass a signal on: buffers, inverters and clock gates
proc passing_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Every buffer, inverter and gate downstream of a net, up to the registers
proc passing_tree {nets} {
  set found [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach inst [passing_loads $net] {
        if {[dict exists $found $inst]} {
          continue
        }
        dict set found $inst 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

set kept [dict create]
foreach inst [passing_tree [list [port_net $scan_clock] [port_net $scan_reg_clock]]] {
  dict set kept $inst clock
}
foreach inst [passing_tree [list [port_net scan_en]]] {
  if {![dict exists $kept $inst]} {
    dict set kept $inst scan_en
  }
}

# The buffers between one flop and the scan input of the next are the chain's
# own, so they keep their delay.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] || [dict exists $kept $source]} {
      break
    }
    dict set kept $source scan
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Port buffers, macros, clock gates, spares and tie cells
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $kept [$iterm getInst]]} {
      dict set kept [$iterm getInst] port
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kept $inst]} {
    continue
  } elseif {[$master isBlock]} {
    dict set kept $inst macro
  } elseif {[string match ICG* $name]} {
    dict set kept $inst gate
  } elseif {[string match spare_* [$inst getName]]} {
    dict set kept $inst spare
  } elseif {[string match TIE* $name]} {
    dict set kept $inst tie
  }
}

set kept_counts [dict create]
dict for {inst reason} $kept {
  $inst setDoNotTouch 1
  dict incr kept_counts $reason
}
dict for {reason count} $kept_counts {
  puts [format "recover: kept %-8s %6d cells" $reason $count]
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set db [ord::get_db]

proc base_name {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Cells that the repair added or gave another master
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::masters $inst] || [dict get $::masters $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc restore {inst} {
  if {[dict exists $::masters $inst] && [dict get $::masters $inst] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$::db findMaster [dict get $::masters $inst]]
    return 1
  }
  return 0
}

# Changed cells on each path under the hold floor get their masters back,
# with the changed loads of the path's nets, which load its drivers.
proc restore_hold_paths {floor} {
  set restored 0
  foreach corner [dict keys $::corners] {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max [expr {$floor - 1e-3}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} {
          continue
        }
        set inst [db_instance $cell]
        if {$inst eq "NULL"} {
          continue
        }
        incr restored [restore $inst]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
              incr restored [restore [$load getInst]]
            }
          }
        }
      }
    }
  }
  return $restored
}

set recovered [expr {$recover_power_share > 0 || $recover_swap}]
if {$recovered} {
  remove_fillers
  global_route -start_incremental
}
if {$recover_power_share > 0} {
  repair_timing -recover_power $recover_power_share -setup_margin $recover_setup_margin
  report_figures sized
}

# ----------------------------------------------------------------------------
# Swap by slack
# ----------------------------------------------------------------------------

# The built-in recovery saves about a third of what sizing can give here,
# and keeps no slew in hand for the new wires. Each free cell, the most
# powerful first, takes the smallest cell of its function at the same or a
# higher threshold that keeps the worst setup and hold slack and the worst
# share of each slew and capacitance limit at their margins, and that
# lowers the cell's power.
proc threshold_rank {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  dict get {SL 0 L 1 R 2} $vt
}

proc restricted {master} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc smaller_cells {master} {
  set width [[$::db findMaster $master] getWidth]
  set rank  [threshold_rank $master]
  set choices {}
  foreach name [equivalent_cells $master] {
    set other [$::db findMaster $name]
    if {$name eq $master || $other eq "NULL" || [restricted $name]
        || ![regexp {_ASAP7_75t_(R|L|SL)$} $name]} {
      continue
    }
    if {!$::recover_resize && [base_name $name] ne [base_name $master]} {
      continue
    }
    if {[$other getWidth] <= $width && [threshold_rank $name] >= $rank} {
      lappend choices [list [$other getWidth] [expr {-[threshold_rank $name]}] $name]
    }
  }
  lmap choice [lsort -integer -index 0 [lsort -integer -index 1 $choices]] {lindex $choice 2}
}

# A swap is judged on the cell's own pins as well, because a worst slack or
# limit that is already under its margin somewhere else in the design would
# let every other cell fall to that figure.
proc pin_figures {inst} {
  set setup 1e9
  set hold  1e9
  set slew  0.0
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "INF" && $value < $hold} {
      set hold $value
    }
    if {[get_property $pin direction] eq "output"} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  list $setup $hold $slew
}

if {$recover_swap} {
  if {!$recover_public_commands} {
    sta::make_equiv_cells [get_libs *]
  }
  set slew_ceiling [expr {(1.0 - $recover_slew_margin / 100.0) * $recover_slew_limit}]
  set setup_goal [expr {min($recover_setup_margin, [worst_slack -max])}]
  set hold_goal  [expr {min($recover_hold_margin, $hold_before)}]
  set slew_goal        [expr {min($recover_slew_margin / 100.0, [limit_share max_slew])}]
  set capacitance_goal [expr {min($recover_slew_margin / 100.0, [limit_share max_capacitance])}]
  set free {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[[db_instance $inst] isDoNotTouch] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]
        || [regexp {^(FILL|DECAP|TAP)} $master]} {
      continue
    }
    lappend free $inst
  }
  set candidates [lmap inst $free power [cell_powers $free] {list $power $inst [get_property $inst ref_name]}]
  set swaps 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate power inst master
    lassign [pin_figures $inst] setup hold slew
    if {$setup < $recover_setup_margin || $hold < $hold_goal} {
      continue
    }
    set slew_bound [expr {max($slew, $slew_ceiling)}]
    set kept_master 1
    foreach choice [smaller_cells $master] {
      replace_cell $inst $choice
      lassign [pin_figures $inst] setup hold slew
      if {$setup >= $recover_setup_margin && $hold >= $hold_goal && $slew <= $slew_bound
          && [worst_slack -max] >= $setup_goal && [worst_slack -min] >= $hold_goal
          && [limit_share max_slew] >= $slew_goal
          && [limit_share max_capacitance] >= $capacitance_goal
          && [cell_powers [list $inst]] < $power} {
        set kept_master 0
        incr swaps
        break
      }
    }
    if {$kept_master} {
      replace_cell $inst $master
    }
  }
  puts "recover: $swaps of [llength $candidates] free cells swapped by slack"
  report_figures swapped
}

if {$recovered} {

  # Hold and the limits are kept: the changed cells on a path under the hold
  # margin, and the changed drivers of a net over a limit, get their masters
  # back.
  set hold_floor [expr {min($recover_hold_margin, $hold_before)}]
  for {set round 1} {$round <= 5} {incr round} {
    set restored [restore_hold_paths $hold_floor]
    foreach name [limit_violations] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [db_instance [get_cells -of_objects $driver]]
        if {$inst ne "NULL"} {
          incr restored [restore $inst]
        }
      }
    }
    puts "recover: round $round, $restored cells restored"
    if {$restored == 0} {
      break
    }
  }
  report_figures kept

  # Count by kind of change
  set added 0
  set resized 0
  set swapped 0
  set footprint [dict create]
  foreach inst [changed_cells] {
    if {![dict exists $masters $inst]} {
      incr added
      dict set footprint $inst 1
    } elseif {[base_name [dict get $masters $inst]] ne [base_name [[$inst getMaster] getName]]} {
      incr resized
      dict set footprint $inst 1
    } else {
      incr swapped
    }
  }
  puts "recover: $resized cells resized, $swapped moved to another threshold only, $added buffers added"

  # Only new and resized cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A threshold swap keeps every pin shape, so only the nets of resized and
  # added cells are routed again.
  set rerouted [dict create]
  foreach inst [dict keys $footprint] {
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
  puts "recover: [dict size $rerouted] nets routed again"
  global_route -end_incremental
  set drc_report $build_dir/6_recover_drc.rpt
  file delete $drc_report
  detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $drc_report -verbose 1

  set antenna_faults [check_antennas -report_file $build_dir/6_recover_antenna.rpt]
  puts "recover: $antenna_faults nets over the antenna rules"

  filler_placement $fill_cells
  global_connect
  check_placement
  check_supplies
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------

if {$recovered} {
  if {![file exists $drc_report]} {
    error "detailed routing wrote no report $drc_report"
  }
  if {[file size $drc_report] > 0} {
    error "detailed routing left violations in $drc_report"
  }
  if {$antenna_faults > 0} {
    error "$antenna_faults nets break the antenna rules after the recovery route"
  }
  puts "recover: detailed route clean"
}

# Every signal net with a driver and a load has wires.
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] nets have no wires, among them [lrange $open 0 4]"
}
puts "recover: every signal net routed"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

foreach inst [dict keys $kept] {
  $inst setDoNotTouch 0
}
write_db  $build_dir/6_recover.odb
write_def $build_dir/6_recover.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/6_recover.v

if {$recovered} {
  extract $build_dir/6_recover.def $build_dir/6_recover.spef
  report_figures after
  # The new wires of the resized cells can cost what the margins held. The
  # ECO stage that follows repairs what is left, so a miss is only reported.
  if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || [llength [limit_violations]] > 0} {
    puts "recover: timing or limits missed on the new wires, left to the ECO stage"
  }
}
