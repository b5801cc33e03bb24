# ============================================================================
# eco_metal.tcl : metal-only change on the spare cells
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

set change_file [env_or METAL_SPARES ""]
if {![file readable $change_file]} {
  error "the metal ECO needs its spare mapping, not '$change_file'"
}

read_db $build_dir/7_eco.odb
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
set dbu   [$block getDbUnitsPerMicron]

# Start cells with master, place and orientation, held equal at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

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

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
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

# Nets that carry a net's value uninverted through buffers, the net itself
# first
proc true_nets {net} {
  set found [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set parity [dict get $found $current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      set inverts [string match INV* [[$inst getMaster] getName]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $found [$out getNet]]} {
          dict set found [$out getNet] [expr {($parity + $inverts) % 2}]
          lappend queue [$out getNet]
        }
      }
    }
  }
  set nets {}
  dict for {tree_net parity} $found {
    if {$parity == 0} {
      lappend nets $tree_net
    }
  }
  return $nets
}

# Nets of a buffer tree behind its root, so that new loads leave the root's
# edge alone. A source without a tree gives itself.
proc branch_nets {net} {
  set nets [lrange [true_nets $net] 1 end]
  if {![llength $nets]} {
    return [list $net]
  }
  return $nets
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

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while its output is open and every input is on its
# cluster's tie net. Its kind is the master's name up to the drive strength.
set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName]]} {
    continue
  }
  incr spare_count
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" \
        && ($net eq "NULL" || ![string match spare_tie_* [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    dict lappend free_spares $kind $inst
  }
}
puts "eco: $spare_count spare cells, [llength [concat {*}[dict values $free_spares]]] free"

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The change file names each gate with its kind and the source of each
# input (net NETS, a list of nets of equal value, or gate NAME), the pins
# that a gate's output takes over (drive), the flops that join a chain
# (scan), and the RTL register that a spare flop implements (implements).
set gates      [dict create]
set gate_order {}
set drives     [dict create]
set scanned    {}
proc gate {name kind pins} {
  if {[dict exists $::gates $name]} {
    error "gate $name is given twice"
  }
  if {![dict exists $::free_spares $kind]} {
    error "no free spare of kind $kind for gate $name"
  }
  foreach {pin source} $pins {
    lassign $source type value
    if {$type eq "net" && [llength $value] == 0} {
      error "no net carries $name/$pin"
    }
    if {$type ni {net gate}} {
      error "$name/$pin takes a net or a gate, not '$source'"
    }
  }
  dict set ::gates $name [list $kind $pins]
  lappend ::gate_order $name
}
proc drive {name iterms} {
  if {[llength $iterms] == 0} {
    error "gate $name drives no pin"
  }
  dict set ::drives $name $iterms
}
proc scan {name} {
  lappend ::scanned $name
}
proc implements {name register} {
  dict set ::implemented $name $register
}
set implemented [dict create]
source $change_file

dict for {name entry} $gates {
  foreach {pin source} [lindex $entry 1] {
    lassign $source type value
    if {$type eq "gate" && ![dict exists $gates $value]} {
      error "$name/$pin reads gate $value, which the change does not have"
    }
  }
}
dict for {name -} $drives {
  if {![dict exists $gates $name]} {
    error "drive names gate $name, which the change does not have"
  }
}

# ----------------------------------------------------------------------------
# Choice of spares
# ----------------------------------------------------------------------------

# Each gate takes the free spare of its kind that is nearest, in wire, to
# what it joins: the nearest pin of each input net, the spares of the gates
# that it reads or feeds, and the pins that it drives. Gates with the most
# known ends choose first, and every gate chooses again until no choice
# changes.
set chosen [dict create]

proc gate_readers {name} {
  set readers {}
  dict for {other entry} $::gates {
    foreach {pin source} [lindex $entry 1] {
      if {$source eq [list gate $name]} {
        lappend readers $other
      }
    }
  }
  return $readers
}

proc known_ends {name} {
  lassign [dict get $::gates $name] kind pins
  set ends {}
  foreach {pin source} $pins {
    lassign $source type value
    if {$type eq "net"} {
      lappend ends [list net $value]
    } elseif {[dict exists $::chosen $value]} {
      lappend ends [list point [inst_center [dict get $::chosen $value]]]
    }
  }
  foreach reader [gate_readers $name] {
    if {[dict exists $::chosen $reader]} {
      lappend ends [list point [inst_center [dict get $::chosen $reader]]]
    }
  }
  if {[dict exists $::drives $name]} {
    foreach iterm [dict get $::drives $name] {
      lappend ends [list point [inst_center [$iterm getInst]]]
    }
  }
  return $ends
}

proc end_cost {ends x y} {
  set cost 0
  foreach end $ends {
    lassign $end type value
    if {$type eq "net"} {
      set best 1e18
      foreach net $value {
        set best [expr {min($best, [net_distance $net $x $y])}]
      }
      set cost [expr {$cost + $best}]
    } else {
      lassign $value px py
      set cost [expr {$cost + abs($px - $x) + abs($py - $y)}]
    }
  }
  return $cost
}

proc best_spare {name} {
  set kind [lindex [dict get $::gates $name] 0]
  set ends [known_ends $name]
  set candidates [dict get $::free_spares $kind]
  if {[dict exists $::chosen $name]} {
    lappend candidates [dict get $::chosen $name]
  }
  set best ""
  set best_cost 1e18
  foreach inst $candidates {
    lassign [inst_center $inst] x y
    set cost [end_cost $ends $x $y]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind is left for gate $name"
  }
  return $best
}

proc take_spare {name inst} {
  set kind [lindex [dict get $::gates $name] 0]
  if {[dict exists $::chosen $name]} {
    dict lappend ::free_spares $kind [dict get $::chosen $name]
  }
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
  dict set ::chosen $name $inst
}

while {[dict size $chosen] < [dict size $gates]} {
  set next ""
  set next_ends -1
  foreach name $gate_order {
    if {![dict exists $chosen $name] && [llength [known_ends $name]] > $next_ends} {
      set next $name
      set next_ends [llength [known_ends $name]]
    }
  }
  take_spare $next [best_spare $next]
}
for {set round 0} {$round < 10} {incr round} {
  set changed 0
  foreach name $gate_order {
    set inst [best_spare $name]
    if {$inst ne [dict get $chosen $name]} {
      take_spare $name $inst
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

global_route -start_incremental

# Spare gates and tie nets are kept from repair by dont_touch, which also
# bars these edits. It is lifted for the used spares and their tie nets, and
# set again once they are connected.
set kept_again {}
dict for {name inst} $chosen {
  foreach object [list $inst [$block findNet spare_tie_[lindex [split [$inst getName] _] 1]]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept_again $object
    }
  }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# Each used spare drives a net of its own.
set outputs [dict create]
dict for {name inst} $chosen {
  set net [odb::dbNet_create $block eco_metal_$name]
  if {$net eq "NULL"} {
    error "net eco_metal_$name exists already"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set outputs $name $net
  touch $net
}

# Pins taken over by a gate leave their nets first, so that a gate that reads
# the old net keeps it.
dict for {name iterms} $drives {
  foreach iterm $iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $name]
  }
}

# Used inputs leave the tie net. Unused inputs of a used spare stay tied.
set joined [dict create]
dict for {name entry} $gates {
  set inst [dict get $chosen $name]
  lassign [inst_center $inst] x y
  foreach {pin source} [lindex $entry 1] {
    lassign $source type value
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    if {$type eq "net"} {
      set net [nearest_net $value $x $y]
    } else {
      set net [dict get $outputs $value]
    }
    $iterm connect $net
    touch $net
    dict set joined "$name/$pin" [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A used spare flop takes the nearest net of the scan enable tree and goes
# into the chain link whose detour through it is shortest, between two
# rising-edge flops of the core clock. Its clock pin has been on the tree
# since the spare was placed.
# The clock port that a clock pin traces back to, through repeaters and
# clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(ICG|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [pin_net $inst [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set scan_enable_nets [branch_nets [[$block findBTerm scan_en] getNet]]
set stitched {}
foreach name $scanned {
  set flop [dict get $chosen $name]
  lassign [inst_center $flop] x y
  set se [$flop findITerm SE]
  touch [$se getNet]
  $se disconnect
  set net [nearest_net $scan_enable_nets $x $y]
  $se connect $net
  touch $net

  set best_cost 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      continue
    }
    set driver [net_driver_iterm $si_net]
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_port [pin_net $inst CLK]] ne $scan_clock || [clock_port [pin_net [$driver getInst] CLK]] ne $scan_clock} {
      continue
    }
    set cost [expr {[distance [$driver getInst] $flop] + [distance $flop $inst] - [distance [$driver getInst] $inst]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set link [list [$driver getInst] $inst]
    }
  }
  lassign $link from to
  set si [$flop findITerm SI]
  touch [$si getNet]
  $si disconnect
  $si connect [pin_net $from QN]
  touch [pin_net $from QN]
  set to_si [$to findITerm SI]
  touch [$to_si getNet]
  $to_si disconnect
  $to_si connect [pin_net $flop QN]
  lappend stitched [list $name [$from getName] [$to getName]]
  puts "eco: $name ([$flop getName]) stitched between [$from getName] and [$to getName]"
}

foreach object [lsort -unique $kept_again] {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires. The router takes them up again
# from the incremental global route.
dict for {net -} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $chosen] spares used, [llength $stitched] flops stitched, [dict size $touched] nets routed again"

global_route -end_incremental
set drc_report $build_dir/8_metal_drc.rpt
file delete $drc_report
detailed_route -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $drc_report -verbose 1

# Antenna diodes would be new cells, which a metal-only change may not add.
set antenna_faults [check_antennas -report_file $build_dir/8_metal_antenna.rpt]

global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}
if {![file exists $drc_report]} {
  lappend faults "detailed routing wrote no report $drc_report"
} elseif {[file size $drc_report] > 0} {
  lappend faults "detailed routing left violations in $drc_report"
}
if {$antenna_faults > 0} {
  lappend faults "$antenna_faults nets break the antenna rules"
}

# Every start cell keeps its master, place and orientation, and no cell is
# added.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "cell $name was added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  lappend faults "$moved cells changed master, place or orientation"
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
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
if {[llength $open]} {
  lappend faults "[llength $open] nets have no wires, among them [lrange $open 0 4]"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/8_metal.odb
write_def $build_dir/8_metal.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/8_metal.v

# The table of used spares: gate, instance, master, cluster, its inputs and
# the routed length of each net that it joins, in um
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  format %.1f [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set handle [open $build_dir/8_metal_spares.txt w]
dict for {name inst} $chosen {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  lassign [inst_center $inst] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![string match spare_tie_* [$net getName]] \
        && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]:[routed_length $net]"
    }
  }
  puts $handle [format "%-10s %-14s %-22s %4s %7.2f %7.2f %s" $name [$inst getName] \
    [[$inst getMaster] getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $nets " "]]
}
foreach entry $stitched {
  puts $handle "scan [join $entry { }]"
}
close $handle

# Spare flops keep their names in the layout. The equivalence check reads a
# copy of the netlist in which each takes the name of the register that it
# implements, as synthesis of the patched RTL names it.
set handle [open $build_dir/8_metal_registers.txt w]
dict for {name register} $implemented {
  if {![dict exists $chosen $name]} {
    error "implements names gate $name, which the change does not have"
  }
  puts $handle "[[dict get $chosen $name] getName] $register"
}
close $handle

# ----------------------------------------------------------------------------
# Timing of both modes at both corners
# ----------------------------------------------------------------------------

# OpenRCX extracts the written DEF in an OpenROAD session, as for the
# hand-off SPEF. Each mode and corner is then timed in a session of its own,
# because a session with several corners mixes their clock latencies.
set spef $build_dir/8_metal.spef
set handle [open $build_dir/8_metal_extract.tcl w]
puts $handle [list read_lef $tech_lef]
foreach vt $vt_flavours {
  puts $handle [list read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_cells {
  puts $handle [list read_lef $platform_dir/lef/$macro.lef]
}
puts $handle [list read_def $build_dir/8_metal.def]
puts $handle [list read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
puts $handle [list source $platform_dir/setRC.tcl]
puts $handle [list define_process_corner -ext_model_index 0 rules]
puts $handle [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $handle [list write_spef $spef]
close $handle
file delete $spef
if {[catch {exec openroad -no_splash -no_init -threads $threads -exit $build_dir/8_metal_extract.tcl \
              >& $build_dir/8_metal_extract.log}] || ![file exists $spef]} {
  error "extraction of 8_metal.def failed, see $build_dir/8_metal_extract.log"
}

set timer [env_or PNR openroad]
foreach mode {func shift} {
  foreach corner [dict keys $corners] {
    set stem $build_dir/8_metal_timing_${mode}_$corner
    set handle [open $stem.tcl w]
    puts $handle [list source $flow_dir/settings.tcl]
    puts $handle [list set corners [dict create $corner [dict get $corners $corner]]]
    puts $handle [list read_db $build_dir/8_metal.odb]
    puts $handle [list source $flow_dir/libraries.tcl]
    puts $handle [list source $flow_dir/checks.tcl]
    puts $handle [list read_spef $spef]
    puts $handle {set ::clock_tree_built 1}
    puts $handle [list read_constraints [file dirname $sdc_flow]/$mode.sdc]
    puts $handle {set_propagated_clock [all_clocks]}
    puts $handle [list read_spef $spef]
    puts $handle {puts [format "timing: setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]}
    puts $handle {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts $handle [list report_checks -path_delay max -format full_clock_expanded -digits 1 > $stem.setup.rpt]
    puts $handle [list report_checks -path_delay min -format full_clock_expanded -digits 1 > $stem.hold.rpt]
    close $handle
    if {[catch {exec $timer -exit -no_splash -threads $threads $stem.tcl >& $stem.log}]} {
      lappend faults "timing of $mode at $corner failed, see $stem.log"
      continue
    }
    set handle [open $stem.log]
    set text [read $handle]
    close $handle
    if {![regexp {timing: setup ([-0-9.e+]+) hold ([-0-9.e+]+)} $text -> setup hold]} {
      lappend faults "no timing line in $stem.log"
      continue
    }
    set limit_faults [regexp -all -line {\(VIOLATED\)} $text]
    puts [format "eco: %-5s %s setup %7.1f ps, hold %7.1f ps, %d limit faults" $mode $corner $setup $hold $limit_faults]
    if {$setup < 0 || $hold < 0 || $limit_faults > 0} {
      lappend faults "$mode at $corner: setup $setup ps, hold $hold ps, $limit_faults limit faults"
    }
  }
}

if {[llength $faults]} {
  error "metal ECO: [join $faults {; }]"
}
