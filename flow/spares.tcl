# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# Sourced by place.tcl after global placement, once the scan chains are
# stitched, so the spare flops join no chain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free sites for a cluster
# ----------------------------------------------------------------------------

# A cluster stays clear of the macros, their halos and pin strips, and of
# hard blockages.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[$box xMin] - round($spare_clearance_x * $dbu)}] \
      [expr {[$box yMin] - round($spare_clearance_y * $dbu)}] \
      [expr {[$box xMax] + round($spare_clearance_x * $dbu)}] \
      [expr {[$box yMax] + round($spare_clearance_y * $dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_site_free {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Clusters on a grid
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm $scan_clock] getNet]
set row_pitch [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set width     [expr {round($spare_cluster_width * $dbu)}]
set height    [expr {2 * $row_pitch}]
set pitch_x   [expr {round($spare_pitch_x * $dbu)}]
set pitch_y   [expr {round($spare_pitch_y * $dbu)}]

set cluster 0
set spare_count 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y + $height <= [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x + $width <= [$core xMax]} {incr x $pitch_x} {
    set row_y  [expr {[$core yMin] + (($y - [$core yMin]) / $row_pitch) * $row_pitch}]
    set site_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    if {![spare_site_free $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]} {
      continue
    }

    # One tie cell holds every input of the cluster low.
    set tie_net [odb::dbNet_create $block spare_tie_$cluster]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${cluster}_tie]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $tie_net
      }
    }
    $tie setLocation $site_x $row_y
    $tie setPlacementStatus PLACED
    incr spare_count

    set cell_x [expr {$site_x + [[$tie getMaster] getWidth]}]
    set cell_y $row_y
    set index 0
    foreach master_name $spare_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
      }
      if {$cell_x + [$master getWidth] > $site_x + $width} {
        set cell_x $site_x
        incr cell_y $row_pitch
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      incr index
      incr spare_count
    }
    incr cluster
  }
}
global_connect

# Repair must not size or remove the gates. The flops stay free, because
# the tree builder stops at a sink it may not touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d clusters, %d cells, %.2f%% of %d instances" \
  $cluster $spare_count [expr {100.0 * $spare_count / [llength [$block getInsts]]}] \
  [llength [$block getInsts]]]
