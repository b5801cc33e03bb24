# ============================================================================
# cts.tcl : clock trees for clk and reg_clk, timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/3_place.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_constraints $sdc_flow

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, and hold repair would pay for it. Their clock pins
# leave the net here and join the register tree of the same net afterwards.
# A pin behind a clock gate of its own is traced back through the gate, and
# the gate's clock input leaves the net instead.
set memory_pins  {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    if {$memory_clock_gates} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        if {[llength [$net getITerms]] != 2} {
          error "[$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set net [[$gate findITerm CLK] getNet]
      }
    }
    set sinks {}
    foreach load [$net getITerms] {
      if {[regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
        lappend sinks [$load getInst]
      }
    }
    if {[llength $sinks] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock with no register"
    }
    if {$gate ne ""} {
      lappend memory_gates [list $iterm $gate $sinks]
      [$gate findITerm CLK] disconnect
    } else {
      lappend memory_pins [list $iterm $sinks]
    }
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_pins] memory clock pins held off"
if {$memory_clock_gates} {
  puts "clock tree: [llength $memory_gates] memory clock gates held off"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set tree_options {}
foreach {option value} [list -sink_clustering_buffer $cts_leaf_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_slew $cts_max_slew] {
  if {$value ne ""} {
    lappend tree_options $option $value
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew {*}$tree_options

proc nearest_sink {iterm sinks} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach sink $sinks {
    lassign [$sink getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  return $best
}

# Each memory clock pin joins the leaf net of the nearest register that
# shared its net, through a buffer of its own. The pin loads 25 fF, which on
# the leaf net itself slowed the edge at that net's registers past 60 ps.
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach entry $memory_pins {
  lassign $entry iterm sinks
  set best [nearest_sink $iterm $sinks]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net    [odb::dbNet_create $block clk_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm CLK] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}

# A gated pin's gate joins the same leaf, or the net one buffer earlier,
# which takes back the gate's own delay at the pin and costs the enable as
# much. The gate alone drove the 25 fF pin at over 100 ps, so a buffer
# follows it, and both are placed at the pin.
set buffer_master [[ord::get_db] findMaster $memory_gate_buffer]
set index 0
foreach entry $memory_gates {
  lassign $entry iterm gate sinks
  set best [nearest_sink $iterm $sinks]
  set clock_net [[$best findITerm CLK] getNet]
  if {$memory_gate_clock eq "early"} {
    set leaf [[$clock_net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} {
      error "[$best getName] has no leaf buffer for [$gate getName]"
    }
    set clock_net [[$leaf findITerm A] getNet]
  } elseif {$memory_gate_clock ne "leaf"} {
    error "memory_gate_clock is $memory_gate_clock, not leaf or early"
  }
  [$gate findITerm CLK] connect $clock_net
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_gate_$index]
  set net    [odb::dbNet_create $block clk_memory_gate_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  foreach cell [list $gate $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------

if {$scan_reorder} {
  source $flow_dir/scan_reorder.tcl
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree stands.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_port_registers
puts "setup at ss, hold at ss and ff:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 \
  > $build_dir/4_cts_hold.rpt

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
