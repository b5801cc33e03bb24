# ============================================================================
# place.tcl : placement, scan stitching and design repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_constraints $sdc_flow

check_macros
check_supplies
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Blockages near the macros
# ----------------------------------------------------------------------------

# The placer packed the channels' mouths and the thin gaps above and below
# the counter macros with logic, and the global router overflowed there on
# the horizontal layers. A soft partial blockage over each of them keeps the
# cell density down, which leaves tracks for the wires that pass. They are
# removed after global placement, because a DEF can't hold a blockage that
# is both soft and partial.
set mouth_blockages {}
proc add_mouth_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $::mouth_density
  $blockage setSoft
  lappend ::mouth_blockages $blockage
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {round($mouth_depth * $dbu)}]
set side  [expr {round($mouth_side * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set x0 [expr {[$west xMax] - $side}]
  set x1 [expr {[$east xMin] + $side}]
  add_mouth_blockage $x0 [$west yMax] $x1 [expr {[$west yMax] + $depth}]
  add_mouth_blockage $x0 [expr {[$west yMin] - $depth}] $x1 [$west yMin]
}

# The last gcells over capacity lay at the banks' pin columns. A strip
# without cells along each pin edge, inside the taps' halo, leaves the
# gcells beside the pins to the wires that reach them.
set keepout [expr {round($pin_keepout * $dbu)}]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [expr {[$west xMax] + $keepout}] [$west yMax]
  odb::dbBlockage_create $block [expr {[$east xMin] - $keepout}] [$east yMin] [$east xMin] [$east yMax]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $side}]
    set x1 [expr {[$box xMax] + $side}]
    add_mouth_blockage $x0 [$box yMax] $x1 [expr {[$box yMax] + $depth}]
    add_mouth_blockage $x0 [expr {[$box yMin] - $depth}] $x1 [$box yMin]
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each entry holds the registers that match a pattern to a region, found by
# query: a strip of the given width along the edge of the named pins, over
# their span, or the named macro grown by the given margin. Other cells may
# share the region. Patterns match names without the escapes of the
# database, so a bracket stands as \[ in them. Release 1.0 names no region.
set core [$block getCoreArea]
foreach {name pattern anchor} $unit_regions {
  lassign $anchor kind target size
  set reach [expr {round($size * $dbu)}]
  if {$kind eq "pins"} {
    set boxes {}
    foreach port [$block getBTerms] {
      if {[string match $target [$port getName]]} {
        foreach pin [$port getBPins] {
          lappend boxes [$pin getBBox]
        }
      }
    }
    if {![llength $boxes]} {
      error "unit region $name: no pin matches $target"
    }
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {[[lindex $boxes 0] xMin] < [$core xMin]} {
      set x0 [$core xMin]
      set x1 [expr {[$core xMin] + $reach}]
    } else {
      set x0 [expr {[$core xMax] - $reach}]
      set x1 [$core xMax]
    }
  } elseif {$kind eq "macro"} {
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $target [string map {\\ {}} [$inst getName]]]} {
        set macro $inst
      }
    }
    if {$macro eq ""} {
      error "unit region $name: no macro matches $target"
    }
    set box [$macro getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $reach)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $reach)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $reach)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $reach)}]
  } else {
    error "unit region $name: unknown kind $kind"
  }
  set y0 [expr {max($y0, [$core yMin])}]
  set y1 [expr {min($y1, [$core yMax])}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "unit region $name: no instance matches $pattern"
  }
  puts [format "unit region %s: %d instances in %.1f %.1f %.1f %.1f" $name $members \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# Unconstrained endpoints are judged once the chains close every scan input.
check_constraints

# ----------------------------------------------------------------------------
# Port buffers and placement with the chains
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -incremental -density $place_density
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

# The fanout limit also builds the tree that scan_en needs to reach every
# flop.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
puts "setup at ss:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -corner ff -digits 1 > $build_dir/3_place_hold.rpt

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The global route runs after the database is written, so that the clock
# tree stage starts from placement alone.
global_route -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt
report_track_use $build_dir/3_place_tracks.txt
