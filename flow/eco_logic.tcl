# ============================================================================
# eco_logic.tcl : logic change on the routed release database
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

set delta_netlist [env_or ECO_DELTA_NETLIST build/eco/delta/delta.v]
set delta_binding [env_or ECO_DELTA_BINDING ""]
if {![file readable $delta_netlist] || ![file readable $delta_binding]} {
  error "the ECO needs its delta netlist and binding, not '$delta_netlist' and '$delta_binding'"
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
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Start cells, for the count of what the change adds and the lock around
# legalization
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Delta netlist
# ----------------------------------------------------------------------------

# The delta is a flat netlist of kit cells. Its ports are bound to nets of the
# database, and its own nets and gates get the prefix below. Registers keep
# their names, which are those of the patched RTL's synthesis.
set prefix eco_hold_

set handle [open $delta_netlist]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
if {[regexp {\massign\M} $text]} {
  error "the delta netlist has assign statements, which this stage does not take"
}

set port_dirs [dict create]
foreach {- direction range names} [regexp -all -inline \
    {\m(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
  foreach name [split $names ,] {
    set name [string trim $name]
    if {$range eq ""} {
      dict set port_dirs $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set port_dirs "$name\[$bit\]" $direction
      }
    }
  }
}

set delta_insts [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {![regexp {^([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  set name [string trimleft $name \\]
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trimleft [string trim $net] \\]
  }
  dict set delta_insts $name [list $master $pins]
}
if {[dict size $delta_insts] == 0} {
  error "no cell read from $delta_netlist"
}
puts "eco: delta of [dict size $delta_insts] cells and [dict size $port_dirs] port bits"

# ----------------------------------------------------------------------------
# Tracing helpers
# ----------------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Every net that a net reaches through buffers and inverters, with the count
# of inversions on the way
proc tree_nets {net} {
  set found [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set parity [dict get $found $current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set inverts [string match INV* [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $found [$out getNet]]} {
          dict set found [$out getNet] [expr {($parity + $inverts) % 2}]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Nets of a source that carry its value uninverted
proc true_nets {net} {
  set nets {}
  dict for {tree_net parity} [tree_nets $net] {
    if {$parity == 0} {
      lappend nets $tree_net
    }
  }
  return $nets
}

# Nets of a buffer tree behind its root, so that new loads do not slow the
# root's edge for the whole tree. A source without a tree gives itself.
proc branch_nets {net} {
  set nets [lsearch -all -inline -not -exact [true_nets $net] $net]
  if {![llength $nets]} {
    return [list $net]
  }
  return $nets
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The clock port that a clock pin traces back to, through repeaters and
# clock gates, and whether a gate was on the way
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [pin_net $inst CLK]
    } elseif {[is_repeater $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [list "" $gated]
    }
  }
  error "no clock source within 64 cells of [$net getName]"
}

# Leaf nets of the ungated tree of a clock port: nets that reach flop clock
# pins and trace back to the port through repeaters alone
proc clock_leaf_nets {port} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_flop 1
        break
      }
    }
    if {!$has_flop} {
      continue
    }
    lassign [clock_source $net] source gated
    if {$source eq $port && !$gated} {
      lappend nets $net
    }
  }
  return $nets
}

# A register by its RTL name, which synthesis extends by a cell type suffix
proc register {name} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [expr {[string length $name] + 1}] $inst_name "$name\$"]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] registers are named $name, not one"
  }
  return [lindex $matches 0]
}

# An instance by its full name
proc instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance is named $name"
}

# Registers in the fan-in cone of an instance, up to a depth in cells. The
# cells of the cone are left in ::fanin_cells.
proc fanin_registers {inst depth} {
  set registers {}
  set seen [dict create $inst 1]
  set level [list $inst]
  for {set step 0} {$step < $depth && [llength $level]} {incr step} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [net_driver_iterm [$iterm getNet]]
        if {$driver eq ""} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen $source]} {
          continue
        }
        dict set seen $source 1
        if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
          lappend registers [$source getName]
        } else {
          lappend next $source
        }
      }
    }
    set level $next
  }
  set ::fanin_cells [dict keys $seen]
  return $registers
}

# ----------------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------------

# The binding file sets, for each delta port, either the nets that carry its
# value (bind PORT NETS) or, for an output, the pins that move to it
# (splice PORT NET PINS). It is written in terms of the procs above.
set bindings [dict create]
set splices  [dict create]
proc bind {port nets} {
  if {![dict exists $::port_dirs $port]} {
    error "the delta has no port $port"
  }
  if {[llength $nets] == 0} {
    error "no net carries $port"
  }
  dict set ::bindings $port $nets
}
proc splice {port net pins} {
  if {[dict get $::port_dirs $port] ne "output"} {
    error "$port is not an output of the delta"
  }
  if {[llength $pins] == 0} {
    error "no pin moves to $port"
  }
  dict set ::splices $port [list $net $pins]
}
source $delta_binding

dict for {port direction} $port_dirs {
  if {$direction eq "input" && ![dict exists $bindings $port]} {
    error "delta input $port is not bound"
  }
  if {$direction eq "output" && ![dict exists $splices $port]} {
    error "delta output $port is not spliced"
  }
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Fill makes room for the new cells and is placed again at the end.
remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# New nets for the delta's own nets and outputs
set delta_nets [dict create]
proc delta_net {name} {
  if {![dict exists $::delta_nets $name]} {
    set net_name $::prefix[regsub -all {[^A-Za-z0-9_]} $name _]
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    if {$net eq "NULL"} {
      error "net $net_name exists already"
    }
    dict set ::delta_nets $name $net
  }
  return [dict get $::delta_nets $name]
}

# Pins that move to a spliced output are taken off their nets first, so that
# the delta's inputs on the same nets stay where they are.
dict for {port splice} $splices {
  lassign $splice old_net pins
  set new_net [delta_net $port]
  touch $old_net
  foreach iterm $pins {
    if {[$iterm getNet] ne $old_net} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$old_net getName]"
    }
    $iterm disconnect
    $iterm connect $new_net
  }
}

# Instances. Registers and clock gates keep the delta's name, gates get the
# prefix.
set new_insts {}
set pending_pins {}
dict for {name entry} $delta_insts {
  lassign $entry master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[regexp {^(DFF|ICG)} $master_name]} {
    # Bus brackets in a name are escaped in the database, as the release's
    # own registers are, or the timer reads them as a bus bit.
    set inst_name [string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name $prefix[regsub -all {[^A-Za-z0-9_]} $name _]
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name exists already"
  }
  lappend new_insts $inst
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    if {[dict exists $port_dirs $net_name] && [dict get $port_dirs $net_name] eq "input"} {
      # Joined to the nearest net that carries the port once the cell is placed
      lappend pending_pins [list $iterm $net_name]
    } else {
      $iterm connect [delta_net $net_name]
    }
  }
}

# Old nets that lost their loads keep their drivers. A delta input bound to
# such a net joins it.
foreach net [dict values $delta_nets] {
  touch $net
}

# ----------------------------------------------------------------------------
# Placement near fan-in and fan-out
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to: bound nets by
# their nearest pin to the start cell mean, delta nets by the other new cells,
# repeated until the positions settle.
lassign {0 0 0} sum_x sum_y count
dict for {port nets} $bindings {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set position [dict create]
foreach inst $new_insts {
  dict set position $inst $mean
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    lassign {0 0 0} sum_x sum_y count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $position $other_inst]} {
            lassign [dict get $position $other_inst] x y
          } else {
            lassign [inst_center $other_inst] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    foreach pending $pending_pins {
      lassign $pending iterm port
      if {[$iterm getInst] eq $inst} {
        lassign [dict get $position $inst] x y
        set net [nearest_net [dict get $bindings $port] $x $y]
        set driver [net_driver_iterm $net]
        if {$driver ne ""} {
          lassign [inst_center [$driver getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Pending pins join the nearest net that carries their port.
foreach pending $pending_pins {
  lassign $pending iterm port
  lassign [inst_center [$iterm getInst]] x y
  set net [nearest_net [dict get $bindings $port] $x $y]
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# New flops become scan flops, and each group of them goes into the chain link
# nearest to it, between two rising-edge flops of the core clock.
source $flow_dir/scan_swap.tcl
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}

# The swap joins SE to the port's net. It moves to the nearest net of the
# scan enable tree behind the port.
set scan_enable_nets [branch_nets [[$block findBTerm scan_en] getNet]]
foreach inst $new_insts {
  foreach pin {SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lassign [inst_center $inst] x y
      set net [nearest_net $scan_enable_nets $x $y]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
  }
}

# Chain links of the core clock: a rising-edge flop whose SI is the output of
# another flop of that clock
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_insts [$inst getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    continue
  }
  set driver [net_driver_iterm $si_net]
  if {$driver eq "" || ![regexp {^SDF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[lindex [clock_source [pin_net $inst CLK]] 0] ne $scan_clock} {
    continue
  }
  lappend links [list [$driver getInst] $inst]
}

# New flops in two groups by the unit they serve, each ordered from one end
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set groups [dict create]
foreach inst $new_flops {
  dict lappend groups [lindex [split [$inst getName] .] 0] $inst
}
set stitched 0
dict for {unit flops} $groups {
  # Nearest-neighbour order
  set order [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  while {[llength $left]} {
    set last [lindex $order end]
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $last $inst] < [distance $last $best]} {
        set best $inst
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }

  # Cheapest link for the group, in either direction
  set best_cost 1e18
  foreach link $links {
    lassign $link from to
    foreach candidate [list $order [lreverse $order]] {
      set cost [expr {[distance $from [lindex $candidate 0]] + [distance [lindex $candidate end] $to] - [distance $from $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_link $link
        set best_order $candidate
      }
    }
  }
  lassign $best_link from to
  set links [lsearch -all -inline -not -exact $links $best_link]

  set net [pin_net $from QN]
  foreach inst $best_order {
    [$inst findITerm SI] connect $net
    touch $net
    set net [pin_net $inst QN]
  }
  set si [$to findITerm SI]
  touch [$si getNet]
  $si disconnect
  $si connect $net
  touch $net
  incr stitched [llength $best_order]
  puts "eco: $unit flops ([llength $best_order]) stitched between [$from getName] and [$to getName]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new cells move. Start cells are locked around the legalizer and set
# back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {net -} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $new_insts] cells added, $stitched flops stitched, [dict size $touched] nets routed again"

global_route -end_incremental
set drc_report $build_dir/7_1_logic_drc.rpt
file delete $drc_report
detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $drc_report -verbose 1

set antenna_faults [check_antennas -report_file $build_dir/7_1_logic_antenna.rpt]
if {$antenna_faults > 0} {
  repair_antennas
  detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $drc_report -verbose 1
  set antenna_faults [check_antennas -report_file $build_dir/7_1_logic_antenna.rpt]
}

filler_placement $fill_cells
global_connect
check_placement
check_supplies

if {![file exists $drc_report]} {
  error "detailed routing wrote no report $drc_report"
}
if {[file size $drc_report] > 0} {
  error "detailed routing left violations in $drc_report"
}
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules after the ECO route"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

set handle [open $build_dir/7_1_logic_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $handle [$inst getName]
  }
}
close $handle

write_db  $build_dir/7_1_logic.odb
write_def $build_dir/7_1_logic.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/7_1_logic.v
