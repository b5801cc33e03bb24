# ============================================================================
# checks.tcl : flow checks and reports shared by the stages
# ============================================================================

# Each macro lies inside the core, on the manufacturing grid, is fixed, and
# overlaps no other macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set boxes  {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    lappend faults "the design has no macro"
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macros: [llength $boxes] legal"
}

# Every supply pin of every instance is on VDD or VSS, and both nets pass the
# grid check.
proc check_supplies {} {
  set block  [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected"
}

# Every constraint matched an object, and every endpoint is constrained.
# The constraint reader only warns on a pattern that matches nothing, so its
# messages are counted.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $messages]
  if {$unmatched > 0} {
    error "$unmatched constraints match nothing in $file"
  }
}

proc check_constraints {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
  set faults [regexp -all -line {^(Warning:|\[WARNING STA-[0-9]+\])} $messages]
  if {$faults > 0} {
    error "$faults constraint checks failed"
  }
  puts "constraints: every endpoint constrained"
}

# Spread of the clock arrival over the registers on port paths, for each
# clock and corner, against the mean of those registers. Scan, clock and
# reset ports are left out, since they reach every register, and so are the
# clock gates.
proc report_port_registers {} {
  set ports [get_ports -quiet {hdr_* pt_* core* reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
  set inputs  [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set registers [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set names {}
  foreach register $registers {
    if {[string match SDF* [get_property $register ref_name]]} {
      lappend names [get_full_name $register]
    }
  }
  set arrivals [dict create]
  foreach register [lsort -unique $names] {
    set pin [get_pins -quiet "$register/CLK"]
    if {[llength $pin] == 0} {
      continue
    }
    foreach corner [dict keys $::corners] {
      tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text -> clock early late]} {
        dict lappend arrivals "$clock $corner" [expr {($early + $late) / 2}]
      }
    }
  }
  dict for {key times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    foreach time $times {
      set worst [expr {max($worst, abs($time - $mean))}]
    }
    puts [format "port registers  %-8s %-3s %5d registers  mean %6.1f ps  farthest %5.1f ps" \
      {*}$key [llength $times] $mean $worst]
  }
}

# Share of the global router's tracks in use over the bank row, each bank
# channel and the two bands, per layer.
proc report_track_use {file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the global route left no gcell grid"
  }
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  set first [[lindex $banks 0] getBBox]
  set last  [[lindex $banks end] getBBox]
  set core  [$block getCoreArea]
  set regions [list \
    "north band" [list [$core xMin] [$first yMax] [$core xMax] [$core yMax]] \
    "bank row"   [list [$first xMin] [$first yMin] [$last xMax] [$first yMax]] \
    "south band" [list [$core xMin] [$core yMin] [$core xMax] [$first yMin]]]
  for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set west [[lindex $banks [expr {2 * $pair}]] getBBox]
    set east [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    lappend regions "channel $pair" [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }

  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set handle [open $file w]
  puts $handle [format "%-12s %-5s %8s %8s %6s" region layer used tracks share]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
      set layer [$tech findLayer $layer_name]
      set used 0
      set capacity 0
      for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        if {$x < $x0 || $x > $x1} {
          continue
        }
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
          set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
          if {$y < $y0 || $y > $y1} {
            continue
          }
          set used     [expr {$used + [$grid getUsage $layer $i $j]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        }
      }
      set share [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
      puts $handle [format "%-12s %-5s %8.0f %8.0f %5.1f%%" $name $layer_name $used $capacity $share]
    }
  }
  close $handle
}
