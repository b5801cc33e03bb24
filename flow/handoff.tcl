# ============================================================================
# handoff.tcl : timing view of one corner and the netlists
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top level.
set corner    [env_or CORNER ss]
set views_dir [env_or VIEWS_DIR build/handoff]
set corners   [dict create $corner [dict get $corners $corner]]
file mkdir $views_dir

read_db $build_dir/[env_or VIEWS_STAGE 6_final].odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_spef $views_dir/$top.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The driving cell of the clock port would enter every arc of the view, so
# the view is made from a copy of the flow constraints without it. Those
# leave scan_en free and time the scan ports on the functional clocks, so
# the view has arcs for every port in either mode.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach file [glob [file dirname $sdc_flow]/*.sdc] {
  set handle [open $file]
  set text   [read $handle]
  close $handle
  set handle [open $sdc_dir/[file tail $file] w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
}

set ::clock_tree_built 1
read_constraints $sdc_dir/[file tail $sdc_flow]
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $views_dir/$top.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top \
  $views_dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The simulation netlist leaves out the cells without a signal pin (taps,
# fill and decap). Tie cells stay. The LVS netlist keeps every cell and
# its supply pins.
if {$corner eq "ss"} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  puts "physical-only cells: [join $physical { }]"
  write_verilog -remove_cells $physical $views_dir/${top}_sim.v
  write_verilog -include_pwr_gnd $views_dir/${top}_lvs.v
}
