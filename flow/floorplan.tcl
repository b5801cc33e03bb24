# ============================================================================
# floorplan.tcl : outline, macros, taps, pins and power grid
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

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes before the outline so that the outline counts the scan
# flops' own area.
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc snap {value step} {
  expr {round($value / $step) * $step}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: one every two tap distances in each row, and about four row ends
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set row_count  [expr {sqrt($core_area / $core_aspect) / $row_height}]
set tap_count  [expr {$row_count * ($core_width / (2 * $tap_distance) + 4)}]
set core_area  [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]

set core_width  [snap [expr {sqrt($core_area * $core_aspect)}] $macro_grid]
set core_height [snap [expr {$core_area / $core_width}] $macro_grid]

# A netlist far under its planned size cannot hold the bank row and its two
# strips; the outline then keeps them and runs below the target.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width  [expr {2 * $bank_width + $bank_channel}]
set row_width   [expr {4 * $pair_width}]
set least_width [expr {ceil(($row_width + 2 * $least_strip) / $macro_grid) * $macro_grid}]
if {$core_width < $least_width} {
  puts "outline    held to the bank row and strips, below the target utilization"
  set core_width  $least_width
  set core_height [snap [expr {$core_width / $core_aspect}] $macro_grid]
}
puts [format "outline    cells %.0f um2, macros %.0f um2, derived core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# The outline was fixed at RTL freeze from this derivation. A netlist that
# derives another outline is reported, and the frozen one is kept.
lassign $core_frozen frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
  puts [format "outline    derived core differs from the frozen %.2f x %.2f um" $frozen_width $frozen_height]
}
set core_width  $frozen_width
set core_height $frozen_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "outline    core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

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

# Banks are found by master, and numbered by the index in their name.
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

set row_x0      [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_width]
set row_y0      [snap [expr {($core_y0 + $core_y1 - $bank_height) / 2}] $macro_grid]
set row_y1      [expr {$row_y0 + $bank_height}]

# The macro's pins lie on its west edge, so the even bank of a pair is
# mirrored to face them east into the channel. Pairs abut back to back. The
# row is snapped in y only, where it puts the M4 pins on their tracks.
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

set next_ticket  ""
set now_serving  ""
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
set counter_width  [expr {[[$next_ticket getMaster] getWidth] / double($dbu)}]
set counter_height [expr {[[$next_ticket getMaster] getHeight] / double($dbu)}]

# Next ticket abuts bank 0 at the north end of the row, pins facing west
# into the dispatcher, so that no row sliver is left between them.
set bank0_x [[[dict get $banks 0] getBBox] xMin]
set ticket_x [expr {$bank0_x - [[$next_ticket getMaster] getWidth]}]
place_macro -macro_name [$next_ticket getName] \
  -location [list [format %.3f [expr {$ticket_x / double($dbu)}]] \
                  [expr {floor(($row_y1 - $counter_height) / $macro_grid) * $macro_grid}]] \
  -orientation R0 -exact

# Now serving sits at the centre of the south band, below the back-to-back
# banks 3 and 4, or lower by now_serving_drop.
set south_band_y [expr {($core_y0 + $row_y0 - $macro_halo_y - $counter_height) / 2 - $now_serving_drop}]
place_macro -macro_name [$now_serving getName] \
  -location [list [snap [expr {($core_x0 + $core_x1) / 2 - $counter_width}] $macro_x_grid] \
                  [snap $south_band_y $macro_grid]] \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# The counter macros carry 210 pins at 0.16 um on their west edge, and only
# one M5 track lies over the pins' own column. Left open, the router stacked
# vias there on neighbouring pins and left 446 violations, so that column is
# blocked and each pin is reached on M4 from the west.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [list $next_ticket $now_serving] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] \
    [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows under 14 um beside a macro can be left without a tap; give each such
# row piece one at its west end.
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

# Ports of each group in port order; a core group takes the fields below.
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

# Bits of each port, lowest index first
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
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# Spreads the pins of the groups evenly from one place to another along an
# edge, alternating the edge's two layers.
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
}

set edge_low  $pin_corner_keepout
set edge_east [expr {$die_width - $pin_corner_keepout}]
set edge_top  [expr {$die_height - $pin_corner_keepout}]
place_edge_pins north {core0 core1 core2 core3} $edge_low $edge_east
place_edge_pins south {core4 core5 core_clock core6 core7 scan register} $edge_low $edge_east

# The pass-through pins face the bank row, and the streams their bands.
place_edge_pins west {pass_in}    $row_y0 $row_y1
place_edge_pins west {header_in}  [expr {$row_y1 + $macro_halo_y}] $edge_top
place_edge_pins east {header_out} $edge_low [expr {$row_y0 - $macro_halo_y}]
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
