# ============================================================================
# compact_floorplan.tcl : outline, macros, pins and grid of the derivative
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Read the netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# The core sits on the macro grid. Its width comes from the aspect aimed at,
# and its height is the largest that keeps the die within the area limit.
# Where the grid pushes the aspect out of its range, the width moves a step.
set die_width_aim [expr {sqrt($compact_die_area * $compact_die_aspect)}]
set core_width    [snap [expr {$die_width_aim - 2 * $core_margin}] $macro_grid]
lassign $compact_die_aspect_range aspect_min aspect_max
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set die_width   [expr {$core_width + 2 * $core_margin}]
  set core_height [snap_down [expr {$compact_die_area / $die_width - 2 * $core_margin}] $macro_grid]
  set die_height  [expr {$core_height + 2 * $core_margin}]
  set aspect      [expr {$die_width / $die_height}]
  if {$aspect < $aspect_min} {
    set core_width [expr {$core_width + $macro_grid}]
  } elseif {$aspect > $aspect_max} {
    set core_width [expr {$core_width - $macro_grid}]
  } else {
    break
  }
}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error [format "no outline on the macro grid with an aspect from %.2f to %.2f near %.2f" \
    $aspect_min $aspect_max $compact_die_aspect]
}
puts [format "outline    core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2, aspect %.4f" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_bank\D*(\d+)} [$inst getName] -> index]} {
    error "bank [$inst getName] has no index"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_width  [expr {2 * $bank_width + $bank_channel}]
set row_width   [expr {4 * $pair_width}]

# The row is centred east-west. North-south it snaps to the macro grid, and
# where the bands cannot be equal the taller one goes to the side that
# carries more wires.
set row_x0 [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_width]
set row_x1 [expr {$row_x0 + $row_width}]
set band_steps [expr {round(($core_height - $bank_height) / $macro_grid)}]
set south_steps [expr {$band_steps / 2}]
if {$taller_band eq "south"} {
  set south_steps [expr {$band_steps - $band_steps / 2}]
}
set row_y0 [expr {$core_y0 + $south_steps * $macro_grid}]
set row_y1 [expr {$row_y0 + $bank_height}]
puts [format "bank row   %.2f to %.2f um east-west, channels %.2f um, end strips %.2f and %.2f um" \
  $row_x0 $row_x1 $bank_channel [expr {$row_x0 - $core_x0}] [expr {$core_x1 - $row_x1}]]
puts [format "bands      south %.2f um, north %.2f um" [expr {$row_y0 - $core_y0}] [expr {$core_y1 - $row_y1}]]

for {set pair 0} {$pair < 4} {incr pair} {
  set even_x [expr {$row_x0 + $pair * $pair_width}]
  set odd_x  [expr {$even_x + $bank_width + $bank_channel}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] \
    -location [list $even_x $row_y0] -orientation MY -exact
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $odd_x $row_y0] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Counter macros
# ----------------------------------------------------------------------------

set next_ticket ""
set now_serving ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[string match *next_ticket* [$inst getName]]} {
    set next_ticket $inst
  } elseif {[string match *now_serving* [$inst getName]]} {
    set now_serving $inst
  }
}
if {$next_ticket eq "" || $now_serving eq ""} {
  error "the next-ticket or the now-serving macro is missing"
}
set counter_width  [microns [[$next_ticket getMaster] getWidth]]
set counter_height [microns [[$next_ticket getMaster] getHeight]]

# counter_place INST, SITE: a counter macro's place. Its pins lie on its
# west edge, or on its east edge when mirrored (MY), facing the logic that
# reads it.
proc counter_place {inst site} {
  global row_x0 row_x1 row_y0 row_y1 core_x0 core_x1 core_y0 core_y1
  global counter_width counter_height macro_halo_x macro_halo_y macro_grid macro_x_grid
  set orientation R0
  switch $site {
    strip {
      # In the west strip, against bank 0 at the row's north end
      set x [expr {$row_x0 - $counter_width}]
      set y [snap_down [expr {$row_y1 - $counter_height}] $macro_grid]
    }
    north_west {
      # In the north band over bank 0, west of channel 0
      set x $row_x0
      set y [expr {ceil(($row_y1 + $macro_halo_y) / $macro_grid) * $macro_grid}]
    }
    south_east {
      # In the south band under bank 7, east of channel 3
      set x [expr {$row_x1 - $counter_width}]
      set y [snap_down [expr {$row_y0 - $macro_halo_y - $counter_height}] $macro_grid]
    }
    south_west {
      # At the west end of the south band, west of channel 0, with its pins
      # facing east into the lock unit
      set x [snap [expr {$core_x0 + $macro_halo_x}] $macro_x_grid]
      set y [snap [expr {($core_y0 + $row_y0 - $macro_halo_y - $counter_height) / 2}] $macro_grid]
      set orientation MY
    }
    south_centre {
      # At the centre of the south band, under banks 3 and 4
      set x [snap [expr {($core_x0 + $core_x1) / 2 - $counter_width}] $macro_x_grid]
      set y [snap [expr {($core_y0 + $row_y0 - $macro_halo_y - $counter_height) / 2}] $macro_grid]
    }
    default {
      error "unknown counter macro site $site"
    }
  }
  if {$y < $core_y0 || $y + $counter_height > $core_y1} {
    error "counter macro [$inst getName] at site $site leaves the core"
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orientation -exact
  puts [format "counter    %s at %s, %.2f %.2f um, %s" [$inst getName] $site $x $y $orientation]
}

counter_place $next_ticket $next_ticket_site
counter_place $now_serving $now_serving_site

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Only one M5 track lies over a counter macro's pin column, where the router
# stacked vias on neighbouring pins, so the column is blocked and each pin is
# reached on M4 from the west.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [list $next_ticket $now_serving] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - round(0.1 * $dbu)}] [$box yMin] \
      [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
      [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# A row piece under 14 um beside a macro can be left without a tap, so each
# such piece gets one at its west end.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_rows 0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_[incr tap_rows]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $tap_rows rows without a tap got one"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges, layers and the order along each edge are those of the released pin
# order, so the groups and their order below are the release's.
set pin_groups {
  core_clock {clk rst_n}
  scan       {scan_en scan_in scan_out}
  register   {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}
  pass_in    {pt_in_data pt_in_side}
  pass_out   {pt_out_data pt_out_side}
  header_in  {hdr_in_valid hdr_in_ready hdr_in_data hdr_in_last}
  header_out {hdr_out_valid hdr_out_ready hdr_out_data hdr_out_last}
}
set core_port_fields {
  req_valid req_ready req_op req_thread req_slot req_chunk req_bucket
  req_ticket req_data rsp_valid rsp_thread rsp_empty rsp_slot rsp_data
  grant_valid grant_thread grant_retry
}
for {set port 0} {$port < 8} {incr port} {
  set fields {}
  foreach field $core_port_fields {
    lappend fields core${port}_$field
  }
  dict set pin_groups core$port $fields
}

set port_bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend port_bits $base [list $index $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc group_pins {groups} {
  set pins {}
  foreach group $groups {
    foreach port [dict get $::pin_groups $group] {
      if {![dict exists $::port_bits $port]} {
        error "port $port is not in the netlist"
      }
      foreach bit [lsort -integer -index 0 [dict get $::port_bits $port]] {
        lappend pins [lindex $bit 1]
      }
    }
  }
  return $pins
}

proc track_snap {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {round(($value * $::dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($::dbu)}]
}

# place_edge_pins EDGE, GROUPS, FROM, TO: the groups' pins spread evenly
# along an edge, alternating its two layers, and the pitch on each layer
proc place_edge_pins {edge groups from to} {
  set pins   [group_pins $groups]
  set layers [dict get $::pin_layers $edge]
  set pitch  [expr {($to - $from) / double([llength $pins])}]
  set depth  $::pin_depth
  set index  0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
      north {
        set location [list [track_snap $layer x $along] [expr {$::die_height - $depth / 2}]]
        set size     [list $width $depth]
      }
      south {
        set location [list [track_snap $layer x $along] [expr {$depth / 2}]]
        set size     [list $width $depth]
      }
      west {
        set location [list [expr {$depth / 2}] [track_snap $layer y $along]]
        set size     [list $depth $width]
      }
      east {
        set location [list [expr {$::die_width - $depth / 2}] [track_snap $layer y $along]]
        set size     [list $depth $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins       %-5s %-24s %4d pins, %.3f um apart on each layer" \
    $edge [join $groups ,] [llength $pins] [expr {2 * $pitch}]]
}

set edge_low  $pin_corner_keepout
set edge_east [expr {$die_width - $pin_corner_keepout}]
set edge_top  [expr {$die_height - $pin_corner_keepout}]
place_edge_pins north {core0 core1 core2 core3} $edge_low $edge_east
place_edge_pins south {core4 core5 core_clock core6 core7 scan register} $edge_low $edge_east

# The streams' pins run from the row's edge to the corner, where the bands
# are too low to keep the release's gap and 0.3 um between pins.
place_edge_pins west {pass_in}    $row_y0 $row_y1
place_edge_pins west {header_in}  [expr {$row_y1 + $stream_pin_gap}] $edge_top
place_edge_pins east {header_out} $edge_low [expr {$row_y0 - $stream_pin_gap}]
place_edge_pins east {pass_out}   $row_y0 $row_y1

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin fault: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# ----------------------------------------------------------------------------
# Pin order hand-off
# ----------------------------------------------------------------------------

set order {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y > $die_height - 1} {
    lappend order [list north $x [$bterm getName] [$layer getName] $x $y]
  } elseif {$y < 1} {
    lappend order [list south $x [$bterm getName] [$layer getName] $x $y]
  } elseif {$x < 1} {
    lappend order [list west $y [$bterm getName] [$layer getName] $x $y]
  } else {
    lappend order [list east $y [$bterm getName] [$layer getName] $x $y]
  }
}
set handle [open $build_dir/pin_order.txt w]
puts $handle "# edge position pin layer x_um y_um"
puts $handle "# north and south run west to east, west and east run south to north"
foreach edge {north south west east} {
  set position 0
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $order $edge]] {
    lassign $entry edge along name layer x y
    puts $handle [format "%-6s %5d %-24s %-3s %9.3f %9.3f" $edge $position $name $layer $x $y]
    incr position
  }
}
close $handle

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/power_grid.tcl
check_supplies

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
