# ============================================================================
# track_profile.tcl : routing demand and capacity per region and layer
# ============================================================================

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Regions of the floorplan, found from the core and the macros, as a list of
# name and boxes in database units. The bank row holds the banks alone;
# channels, gaps between pairs and the end strips have their own entries.
proc track_regions {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "no design is loaded"
  }
  set banks    {}
  set counters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set entry  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    if {$master eq "fakeram_256x128"} {
      lappend banks $entry
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend counters $entry
    }
  }
  if {[llength $banks] == 0} {
    error "the design has no fakeram_256x128 bank, so the bank row can't be found"
  }
  if {[llength $banks] % 2 != 0} {
    error "the design has [llength $banks] banks, not mirrored pairs"
  }
  set banks [lsort -integer -index 0 $banks]
  lassign [lindex $banks 0] - row_y0 - row_y1
  foreach bank $banks {
    lassign $bank x0 y0 x1 y1 name
    if {$y0 != $row_y0 || $y1 != $row_y1} {
      error "bank $name is not in the row of [lindex $banks 0 4]"
    }
  }

  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set regions [list \
    north_band [list [list $core_x0 $row_y1 $core_x1 $core_y1]] \
    south_band [list [list $core_x0 $core_y0 $core_x1 $row_y0]] \
    bank_row   [lmap bank $banks {lrange $bank 0 3}]]

  for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set west_x1 [lindex $banks [expr {2 * $pair}] 2]
    set east_x0 [lindex $banks [expr {2 * $pair + 1}] 0]
    if {$east_x0 > $west_x1} {
      lappend regions channel_$pair [list [list $west_x1 $row_y0 $east_x0 $row_y1]]
    }
    if {$pair > 0} {
      set previous_x1 [lindex $banks [expr {2 * $pair - 1}] 2]
      set next_x0     [lindex $banks [expr {2 * $pair}] 0]
      if {$next_x0 > $previous_x1} {
        lappend regions gap_[expr {$pair - 1}] [list [list $previous_x1 $row_y0 $next_x0 $row_y1]]
      }
    }
  }

  set row_x0 [lindex $banks 0 0]
  set row_x1 [lindex $banks end 2]
  if {$row_x0 > $core_x0} {
    lappend regions west_strip [list [list $core_x0 $row_y0 $row_x0 $row_y1]]
  }
  if {$core_x1 > $row_x1} {
    lappend regions east_strip [list [list $row_x1 $row_y0 $core_x1 $row_y1]]
  }
  foreach counter [lsort -integer -index 0 $counters] {
    lappend regions [lindex $counter 4] [list [lrange $counter 0 3]]
  }
  return $regions
}

# First and last index whose centre lies in [low, high), or an empty list
proc track_index_range {centres low high} {
  set first -1
  set last  -1
  set index 0
  foreach centre $centres {
    if {$centre >= $low && $centre < $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
    incr index
  }
  if {$first < 0} {
    return {}
  }
  return [list $first $last]
}

# Index of the gcell that holds a coordinate, by bisection of the grid lines
proc track_grid_index {lines value} {
  set low  0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# ----------------------------------------------------------------------------
# Wires of the global route
# ----------------------------------------------------------------------------

# The gcell grid counts obstructions, straps, rails and the layer
# adjustments as usage, so the routed wires are counted apart from the
# global route's segments. A wire between gcells a and b takes the edges
# a to b-1, which the grid stores at the lower gcell. Each net counts once
# per edge.
proc track_route_wires {file layer_names xs ys wires_name} {
  upvar 1 $wires_name wires
  set rows [llength $ys]
  set handle [open $file]
  set seen {}
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || $line eq "("} {
      continue
    }
    if {$line eq ")"} {
      dict for {key -} $seen {
        lassign $key layer index
        lset wires($layer) $index [expr {[lindex $wires($layer) $index] + 1}]
      }
      set seen {}
      continue
    }
    set fields [split [regsub -all {\s+} $line " "]]
    if {[llength $fields] == 1} {
      continue
    }
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 0]]} {
      close $handle
      error "$file line $line_number: cannot read '$line'"
    }
    lassign $fields x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1 || ($x0 == $x1 && $y0 == $y1)} {
      continue
    }
    if {[lsearch -exact $layer_names $layer0] < 0} {
      close $handle
      error "$file line $line_number: wire on $layer0, outside the measured layers"
    }
    if {$y0 == $y1} {
      set j [track_grid_index $ys $y0]
      set a [track_grid_index $xs [expr {min($x0, $x1)}]]
      set b [track_grid_index $xs [expr {max($x0, $x1)}]]
      for {set i $a} {$i < $b} {incr i} {
        dict set seen [list $layer0 [expr {$i * $rows + $j}]] 1
      }
    } elseif {$x0 == $x1} {
      set i [track_grid_index $xs $x0]
      set a [track_grid_index $ys [expr {min($y0, $y1)}]]
      set b [track_grid_index $ys [expr {max($y0, $y1)}]]
      for {set j $a} {$j < $b} {incr j} {
        dict set seen [list $layer0 [expr {$i * $rows + $j}]] 1
      }
    } else {
      close $handle
      error "$file line $line_number: diagonal wire '$line'"
    }
  }
  close $handle
  if {[dict size $seen] > 0} {
    error "$file ends inside a net"
  }
}

# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------

# Writes prefix_gcells.csv (every gcell and layer), prefix_columns.csv (per
# region, the crossings of each gcell column on horizontal layers and of each
# gcell row on vertical layers, counted at its high edge) and
# prefix_summary.txt. Returns the number of gcells over capacity.
proc report_track_profile {prefix} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set regions [track_regions]
  set grid  [$block getGCellGrid]
  if {$grid eq "NULL" || ![grt::have_routes]} {
    error "no global route is loaded"
  }
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set xs  [$grid getGridX]
  set ys  [$grid getGridY]
  set columns [llength $xs]
  set rows    [llength $ys]
  set x_ends  [concat [lrange $xs 1 end] [$die xMax]]
  set y_ends  [concat [lrange $ys 1 end] [$die yMax]]
  set x_centres [lmap x0 $xs x1 $x_ends {expr {($x0 + $x1) / 2.0}}]
  set y_centres [lmap y0 $ys y1 $y_ends {expr {($y0 + $y1) / 2.0}}]

  # Measured layers
  set layer_range M2-M7
  if {[info exists ::signal_layers]} {
    set layer_range $::signal_layers
  }
  lassign [split $layer_range -] bottom top
  set lowest  [[$tech findLayer $bottom] getRoutingLevel]
  set highest [[$tech findLayer $top] getRoutingLevel]
  set layer_names {}
  set horizontal  {}
  set vertical    {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      continue
    }
    set name [$layer getName]
    lappend layer_names $name
    set layers($name) $layer
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal $name
    } else {
      lappend vertical $name
    }
  }

  # Routed wires per gcell edge
  file mkdir [file dirname $prefix]
  set segment_file ${prefix}_segments.txt
  write_global_route_segments $segment_file
  foreach name $layer_names {
    set wires($name) [lrepeat [expr {$columns * $rows}] 0]
  }
  track_route_wires $segment_file $layer_names $xs $ys wires
  file delete $segment_file

  # Every gcell
  set over_cells  0
  set over_tracks 0
  set handle [open ${prefix}_gcells.csv w]
  puts $handle "i,j,x0,y0,x1,y1,layer,usage,capacity,wires"
  foreach name $layer_names {
    set usage($name)    {}
    set capacity($name) {}
    set layer $layers($name)
    for {set i 0} {$i < $columns} {incr i} {
      set x0 [expr {[lindex $xs $i] / double($dbu)}]
      set x1 [expr {[lindex $x_ends $i] / double($dbu)}]
      for {set j 0} {$j < $rows} {incr j} {
        set used   [$grid getUsage $layer $i $j]
        set tracks [$grid getCapacity $layer $i $j]
        set count  [lindex $wires($name) [expr {$i * $rows + $j}]]
        if {$count > $used} {
          close $handle
          error "gcell $i $j on $name holds $count wires but a usage of $used"
        }
        if {$used > $tracks} {
          incr over_cells
          set over_tracks [expr {$over_tracks + $used - $tracks}]
        }
        lappend usage($name)    $used
        lappend capacity($name) $tracks
        puts $handle [format "%d,%d,%.3f,%.3f,%.3f,%.3f,%s,%g,%g,%d" $i $j $x0 \
          [expr {[lindex $ys $j] / double($dbu)}] $x1 [expr {[lindex $y_ends $j] / double($dbu)}] \
          $name $used $tracks $count]
      }
    }
  }
  close $handle

  # Crossings per column or row of each region
  set column_handle [open ${prefix}_columns.csv w]
  puts $column_handle "region,layer,direction,index,low_um,high_um,gcells,usage,capacity,wires,blocked,usable,share,over"
  set summary [open ${prefix}_summary.txt w]
  puts $summary "Track demand and capacity by region"
  puts $summary [format "design %s, die %.2f x %.2f um, core %.2f %.2f to %.2f %.2f um, %d x %d gcells" \
    [$block getName] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[[$block getCoreArea] xMin] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}] \
    [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {[[$block getCoreArea] yMax] / double($dbu)}] \
    $columns $rows]
  puts $summary [format "gcells over capacity on %s: %d, by %g tracks" $layer_range $over_cells $over_tracks]
  puts $summary ""
  puts $summary "Wires are the global route's crossings of the gcell edges along a column (horizontal"
  puts $summary "layers, at the x given) or a row (vertical layers, at the y given) of the region."
  puts $summary "grid_used and grid_cap are the gcell grid's usage and capacity. Blocked tracks are"
  puts $summary "grid_used less the wires: obstructions, straps, rails, layer adjustments and the"
  puts $summary "extra weight of clock wires. Usable tracks are grid_cap less blocked. wire% is wires"
  puts $summary "over usable tracks for the region, mean% and worst% the mean and worst of it over"
  puts $summary "the columns or rows. Per um counts tracks across one um of the region's height"
  puts $summary "(horizontal) or width (vertical), as a mean over its columns or rows. over counts"
  puts $summary "gcells whose usage exceeds their capacity."

  foreach {region boxes} $regions {
    # Member gcells, as row ranges per column and column ranges per row
    set column_spans [dict create]
    set row_spans    [dict create]
    set width  0.0
    set height 0.0
    set region_x0 Inf
    set region_y0 Inf
    set region_x1 -Inf
    set region_y1 -Inf
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set region_x0 [expr {min($region_x0, $x0)}]
      set region_y0 [expr {min($region_y0, $y0)}]
      set region_x1 [expr {max($region_x1, $x1)}]
      set region_y1 [expr {max($region_y1, $y1)}]
      set width  [expr {$width + ($x1 - $x0) / double($dbu)}]
      set height [expr {max($height, ($y1 - $y0) / double($dbu))}]
      set column_range [track_index_range $x_centres $x0 $x1]
      set row_range    [track_index_range $y_centres $y0 $y1]
      if {$column_range eq {} || $row_range eq {}} {
        continue
      }
      lassign $column_range i0 i1
      lassign $row_range j0 j1
      for {set i $i0} {$i <= $i1} {incr i} {
        dict lappend column_spans $i [list $j0 $j1]
      }
      for {set j $j0} {$j <= $j1} {incr j} {
        dict lappend row_spans $j [list $i0 $i1]
      }
    }
    if {[dict size $column_spans] == 0} {
      puts $summary "\nRegion $region holds no gcell centre and is left out."
      continue
    }

    puts $summary ""
    puts $summary [format "Region %s: x %.2f to %.2f, y %.2f to %.2f um, width %.2f um, height %.2f um, %d columns and %d rows of gcells" \
      $region [expr {$region_x0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] \
      [expr {$region_y0 / double($dbu)}] [expr {$region_y1 / double($dbu)}] $width $height \
      [dict size $column_spans] [dict size $row_spans]]
    puts $summary ""
    puts $summary [format "%-9s %-3s %9s %9s %6s  %8s %8s %6s  %6s %6s %9s  %8s %8s  %8s %8s  %5s" \
      layer dir grid_used grid_cap grid% wires usable wire% mean% worst% at_um max_wires mean_wires \
      cap/um usable/um over]

    foreach direction {H V} {
      if {$direction eq "H"} {
        set names  $horizontal
        set spans  $column_spans
        set lines  $x_ends
        set lows   $xs
        set across_lows $ys
        set across_ends $y_ends
      } else {
        set names  $vertical
        set spans  $row_spans
        set lines  $y_ends
        set lows   $ys
        set across_lows $xs
        set across_ends $x_ends
      }
      if {[llength $names] == 0} {
        continue
      }
      set sum_wires  [dict create]
      set sum_usable [dict create]
      set sum_across [dict create]
      foreach name $names {
        set total_usage    0.0
        set total_capacity 0.0
        set total_wires    0
        set total_usable   0.0
        set share_sum      0.0
        set share_count    0
        set worst_share    -1.0
        set worst_line     0
        set most_wires     0
        set capacity_per_um 0.0
        set usable_per_um   0.0
        set over_count     0
        foreach index [lsort -integer [dict keys $spans]] {
          set used   0.0
          set tracks 0.0
          set count  0
          set over   0
          set gcells 0
          set across 0
          foreach span [dict get $spans $index] {
            lassign $span first last
            for {set other $first} {$other <= $last} {incr other} {
              if {$direction eq "H"} {
                set k [expr {$index * $rows + $other}]
              } else {
                set k [expr {$other * $rows + $index}]
              }
              set cell_usage    [lindex $usage($name) $k]
              set cell_capacity [lindex $capacity($name) $k]
              set used   [expr {$used + $cell_usage}]
              set tracks [expr {$tracks + $cell_capacity}]
              incr count [lindex $wires($name) $k]
              if {$cell_usage > $cell_capacity} {
                incr over
              }
              incr gcells
              incr across [expr {[lindex $across_ends $other] - [lindex $across_lows $other]}]
            }
          }
          set blocked [expr {$used - $count}]
          set usable  [expr {$tracks - $blocked}]
          set line_um [expr {[lindex $lines $index] / double($dbu)}]
          if {$usable > 0} {
            set share [expr {double($count) / $usable}]
            set share_sum [expr {$share_sum + $share}]
            incr share_count
            if {$share > $worst_share} {
              set worst_share $share
              set worst_line  $line_um
            }
            set share_text [format %.3f $share]
          } else {
            set share_text ""
          }
          set most_wires [expr {max($most_wires, $count)}]
          set across_um [expr {$across / double($dbu)}]
          set capacity_per_um [expr {$capacity_per_um + $tracks / $across_um}]
          set usable_per_um   [expr {$usable_per_um + $usable / $across_um}]
          set total_usage    [expr {$total_usage + $used}]
          set total_capacity [expr {$total_capacity + $tracks}]
          incr total_wires $count
          set total_usable [expr {$total_usable + $usable}]
          incr over_count $over
          dict incr sum_wires $index $count
          if {![dict exists $sum_usable $index]} {
            dict set sum_usable $index 0.0
            dict set sum_across $index $across_um
          }
          dict set sum_usable $index [expr {[dict get $sum_usable $index] + $usable}]
          puts $column_handle [format "%s,%s,%s,%d,%.3f,%.3f,%d,%g,%g,%d,%g,%g,%s,%d" \
            $region $name $direction $index [expr {[lindex $lows $index] / double($dbu)}] \
            $line_um $gcells $used $tracks $count $blocked $usable $share_text $over]
        }
        set count_of_lines [dict size $spans]
        puts $summary [format "%-9s %-3s %9.0f %9.0f %5.1f%%  %8d %8.0f %s  %s %s %9s  %8d %8.1f  %8.2f %8.2f  %5d" \
          $name $direction $total_usage $total_capacity \
          [expr {$total_capacity > 0 ? 100.0 * $total_usage / $total_capacity : 0.0}] \
          $total_wires $total_usable \
          [track_percent [expr {$total_usable > 0 ? double($total_wires) / $total_usable : -1}]] \
          [track_percent [expr {$share_count > 0 ? $share_sum / $share_count : -1}]] \
          [track_percent $worst_share] \
          [expr {$worst_share >= 0 ? [format %.2f $worst_line] : "-"}] \
          $most_wires [expr {double($total_wires) / $count_of_lines}] \
          [expr {$capacity_per_um / $count_of_lines}] [expr {$usable_per_um / $count_of_lines}] \
          $over_count]
      }

      # Sum over the layers of one direction, the region's budget across it
      set name [join $names +]
      set worst_share -1.0
      set worst_line  0
      set most_wires  0
      set most_line   0
      set wires_total 0
      set usable_total 0.0
      set usable_per_um 0.0
      foreach index [lsort -integer [dict keys $sum_wires]] {
        set count  [dict get $sum_wires $index]
        set usable [dict get $sum_usable $index]
        set across_um [dict get $sum_across $index]
        set line_um [expr {[lindex $lines $index] / double($dbu)}]
        set share_text ""
        if {$usable > 0} {
          set share [expr {double($count) / $usable}]
          set share_text [format %.3f $share]
          if {$share > $worst_share} {
            set worst_share $share
            set worst_line  $line_um
          }
        }
        if {$count > $most_wires} {
          set most_wires $count
          set most_line  $line_um
        }
        incr wires_total $count
        set usable_total [expr {$usable_total + $usable}]
        set usable_per_um [expr {$usable_per_um + $usable / $across_um}]
        puts $column_handle [format "%s,%s,%s,%d,%.3f,%.3f,,,,%d,,%g,%s," \
          $region $name $direction $index [expr {[lindex $lows $index] / double($dbu)}] \
          $line_um $count $usable $share_text]
      }
      set count_of_lines [dict size $sum_wires]
      set usable_per_um [expr {$usable_per_um / $count_of_lines}]
      set mean_wires [expr {double($wires_total) / $count_of_lines}]
      set side [expr {$direction eq "H" ? "column" : "row"}]
      set extent [expr {$direction eq "H" ? "height" : "width"}]
      puts $summary [format "%s per %s: wires mean %.0f, most %d at %.2f um; usable mean %.0f, %.2f per um; share worst %s at %.2f um; %s at full use of the most wires %.1f um" \
        $name $side $mean_wires $most_wires $most_line [expr {$usable_total / $count_of_lines}] \
        $usable_per_um [string trim [track_percent $worst_share]] $worst_line $extent \
        [expr {$usable_per_um > 0 ? $most_wires / $usable_per_um : 0.0}]]
    }
  }
  close $column_handle
  close $summary
  puts [format "track profile: %d gcells over capacity by %g tracks, written to %s_*" \
    $over_cells $over_tracks $prefix]
  return $over_cells
}

proc track_percent {share} {
  if {$share < 0} {
    return [format %6s -]
  }
  return [format %5.1f%% [expr {100.0 * $share}]]
}
