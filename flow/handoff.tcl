# ============================================================================
# handoff.tcl : abstract, timing view, parasitics and pin order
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

read_db $build_dir/6_final.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The driving cell of the clock port would enter every arc of the view, so
# the view is made from a copy of the functional constraints without it.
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
read_constraints $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
if {$corner eq "ss"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$top.spef
  read_spef -corner $corner $views_dir/$top.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top \
  $views_dir/${top}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  file copy -force $build_dir/pin_order.txt $views_dir/${top}_pin_order.txt
}
