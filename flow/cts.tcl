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
set memory_pins {}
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
    set sinks {}
    foreach load [$net getITerms] {
      if {[regexp {^SDF} [[[$load getInst] getMaster] getName]]} {
        lappend sinks [$load getInst]
      }
    }
    if {[llength $sinks] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock with no register"
    }
    lappend memory_pins [list $iterm $sinks]
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_pins] memory clock pins held off"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew

# Each memory clock pin joins the leaf net of the nearest register that
# shared its net, through a buffer of its own. The pin loads 25 fF, which on
# the leaf net itself slowed the edge at that net's registers past 60 ps.
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach entry $memory_pins {
  lassign $entry iterm sinks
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
global_connect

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
