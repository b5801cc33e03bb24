# ============================================================================
# check_plan.tcl : placed layout against the floorplan and scan plan
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]
run_in_router [info script] {utilization macros keepouts pin_sides pin_order routing_layers scan_chains}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The outline is fixed at 46%. One point either way covers its rounding to
# the macro grid.
set utilization_target    46.0
set utilization_tolerance 1.0

set bank_master  fakeram_256x128
set bank_count   8
set top_signal   M7
set supply_layer M9
set chain_count  16
set reg_chain    15

set edge_layers  {N {M5 M7} S {M5 M7} W {M4 M6} E {M4 M6}}

# Port name patterns, first match wins
set port_sides {
  {^(pt_in|hdr_in)_}                      W
  {^(pt_out|hdr_out)_}                    E
  {^core[0-3]_}                           N
  {^core[4-7]_}                           S
  {^(clk|rst_n|reg_clk|reg_rst_n)$}       S
  {^reg_}                                 S
  {^scan_}                                S
}

# Synchronizer first stages are found by name, as stage1 of an instance whose
# name ends in sync.
set sync_first_stage {(^|[./])[^./]*sync(\[[0-9]+\])?[./]stage1([[$]|$)}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

set status 0

proc report {name passed figure} {
  if {$passed} {
    puts "$name: PASS $figure"
  } else {
    puts "$name: FAIL $figure"
    set ::status 1
  }
}

proc verdict {name problems figure} {
  set problems [lsort -unique $problems]
  if {[llength $problems]} {
    report $name 0 "[llength $problems] found: [first_few $problems]"
  } else {
    report $name 1 $figure
  }
}

proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "cannot run: $message"
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc first_few {items} {
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown ", ..."
  }
  return $shown
}

proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc port_interface {name} {
  if {[regexp {^(core[0-7])_} $name -> interface]} {
    return $interface
  }
  if {[regexp {^(hdr_in|hdr_out|pt_in|pt_out)_} $name -> interface]} {
    return $interface
  }
  if {[regexp {^reg_(req|ack|write|addr|wdata|rdata)} $name]} {
    return reg
  }
  return [port_base $name]
}

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Cell roles from their pins: a flop has CLK and Q or QN, a scan flop also
# SI, a clock gate CLK and GCLK, a buffer or inverter one input and one output.
proc cell_role {master} {
  set key [$master getName]
  if {[dict exists $::roles $key]} {
    return [dict get $::roles $key]
  }
  set inputs [signal_terms $master INPUT]
  set outputs [signal_terms $master OUTPUT]
  set role logic
  if {[$master isBlock]} {
    set role macro
  } elseif {"CLK" in $inputs && "GCLK" in $outputs} {
    set role clock_gate
  } elseif {"CLK" in $inputs && ("QN" in $outputs || "Q" in $outputs)} {
    set role [expr {"SI" in $inputs ? "scan_flop" : "flop"}]
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    if {[regexp {^(INV|CKINV)} $key]} {
      set role inverter
    } elseif {[regexp {^(BUF|CKBUF|HB)} $key]} {
      set role buffer
    }
  }
  dict set ::roles $key $role
  return $role
}
set roles [dict create]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[catch {read_layout} block]} {
  foreach name {utilization macros keepouts pin_sides pin_order routing_layers scan_chains} {
    puts "$name: FAIL cannot run: $block"
  }
  exit 1
}
# Flow settings, read in an interpreter of their own
set settings_file flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  set settings_file $::env(FLOW_SETTINGS)
}
set settings_interp [interp create]
set settings_error ""
if {[catch {$settings_interp eval [list source $settings_file]} message]} {
  set settings_error "flow settings $settings_file: $message"
}

proc setting {name} {
  if {$::settings_error ne ""} {
    error $::settings_error
  }
  if {![$::settings_interp eval [list info exists $name]]} {
    error "flow settings have no $name"
  }
  return [$::settings_interp eval [list set $name]]
}

proc has_setting {name} {
  return [$::settings_interp eval [list info exists $name]]
}

set dbu  [$block getDbUnitsPerMicron]
set tech [[$block getDataBase] getTech]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

run_check utilization {
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area <= 0} {
    error "the core has no area"
  }

  # The outline is sized from the synthesized cells after the scan swap,
  # before buffers and the clock tree are added, so the target is judged on
  # the instances that the synthesized netlist names.
  set handle [open [setting netlist]]
  set text [read $handle]
  close $handle
  set synthesized [dict create]
  foreach {line name} [regexp -all -line -inline {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    dict set synthesized [plain $name] 1
  }
  set synthesized_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [dict exists $synthesized [plain [$inst getName]]]} {
      set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$synthesized_area <= 0} {
    error "no instance of [setting netlist] found in the layout"
  }

  set outline [expr {100.0 * ($synthesized_area + $tap_area + $macro_area) / $core_area}]
  set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set planned [expr {100.0 * [setting core_utilization]}]
  set sizes [format "netlist cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
    $synthesized_area $tap_area $macro_area $core_area]

  # The compact derivative has an outline of its own, bounded by a die area
  # and an aspect range, long side east-west. Its utilization is recorded.
  set compact_outline [expr {[has_setting compact_outline] && [setting compact_outline]}]

  # A speed grade keeps release 1.0's outline, so its utilization is what
  # that outline gives. It is recorded, and the core must be the frozen one.
  set fixed_outline [$::settings_interp eval {expr {[info exists grade_outline_fixed] && $grade_outline_fixed}}]
  if {$compact_outline} {
    set area_limit [setting compact_die_area]
    set aspect_range [setting compact_die_aspect_range]
    lassign $aspect_range aspect_low aspect_high
    if {![string is double -strict $area_limit] || $area_limit <= 0} {
      error "compact_die_area is $area_limit"
    }
    if {[llength $aspect_range] != 2 || ![string is double -strict $aspect_low]
        || ![string is double -strict $aspect_high] || $aspect_low > $aspect_high} {
      error "compact_die_aspect_range is {$aspect_range}"
    }
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    if {$die_height <= 0} {
      error "the die has no area"
    }
    set die_area [expr {$die_width * $die_height}]
    set aspect [expr {$die_width / $die_height}]
    set passed [expr {$die_area <= $area_limit && $die_width > $die_height
                      && $aspect >= $aspect_low && $aspect <= $aspect_high}]
    report utilization $passed \
      [format "%.1f%% at synthesis size, %.1f%% as placed, recorded (%s; die %.2f x %.2f um, %.0f um2 of at most %.0f um2, width over height %.3f, range %.2f to %.2f)" \
        $outline $placed $sizes $die_width $die_height $die_area $area_limit $aspect $aspect_low $aspect_high]
  } elseif {$fixed_outline} {
    lassign [setting core_frozen] frozen_width frozen_height
    set passed [expr {abs([microns [$core dx]] - $frozen_width) < 0.001
                      && abs([microns [$core dy]] - $frozen_height) < 0.001}]
    report utilization $passed \
      [format "%.1f%% at synthesis size, %.1f%% as placed, recorded (%s; core %.2f x %.2f um, frozen %.2f x %.2f um)" \
        $outline $placed $sizes [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]
  } else {
    set passed [expr {abs($outline - $utilization_target) <= $utilization_tolerance
                      && abs($planned - $utilization_target) < 0.05}]
    report utilization $passed \
      [format "%.1f%% at synthesis size, %.1f%% as placed (%s; setting %.1f%%, plan %.0f%% +- %.0f)" \
        $outline $placed $sizes $planned $utilization_target $utilization_tolerance]
  }
}

# ----------------------------------------------------------------------------
# Macros: bank row, orientation and facing pins
# ----------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master
      && [regexp {u_bank\[([0-9]+)\]} [plain [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
}

run_check macros {
  set problems {}
  set expected {}
  for {set index 0} {$index < $bank_count} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $banks]] ne $expected} {
    error "banks found: [lsort -integer [dict keys $banks]]"
  }

  set row_y {}
  set west_to_east {}
  dict for {index inst} $banks {
    if {![$inst isPlaced]} {
      lappend problems "bank $index not placed"
      continue
    }
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "bank $index in [$inst getOrient], not $expected"
    }
    set box [$inst getBBox]
    lappend row_y [$box yMin]
    lappend west_to_east [list [$box xMin] $index]

    # Pins face the pair's shared channel
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pins
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pins == 0} {
      lappend problems "bank $index has no signal pin"
    } elseif {($index % 2 == 0) != ($pin_x / $pins > $centre)} {
      lappend problems "bank $index pins face away from its pair"
    }
  }

  if {[llength [lsort -unique $row_y]] > 1} {
    lappend problems "banks not in one row"
  }
  set order [lmap entry [lsort -integer -index 0 $west_to_east] {lindex $entry 1}]
  if {$order ne [lsort -integer $order]} {
    lappend problems "west to east order $order"
  }

  set channels {}
  for {set index 0} {$index + 1 < $bank_count} {incr index 2} {
    set west [[dict get $banks $index] getBBox]
    set east [[dict get $banks [expr {$index + 1}]] getBBox]
    lappend channels [format "%.1f" [microns [expr {[$east xMin] - [$west xMax]}]]]
  }

  verdict macros $problems \
    "banks 0 to [expr {$bank_count - 1}] west to east in one row, even MY, odd R0, channels [join $channels {, }] um"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

run_check keepouts {
  set zones {}
  set problems {}
  set halo_x [expr {round([setting macro_halo_x] * $dbu)}]
  set halo_y [expr {round([setting macro_halo_y] * $dbu)}]
  if {$halo_x <= 0 || $halo_y <= 0} {
    lappend problems "macro halo setting [setting macro_halo_x] x [setting macro_halo_y] um"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sides [list $halo_x $halo_y $halo_x $halo_y]
    set halo [$inst getHalo]
    if {$halo ne "NULL" && $halo ne ""} {
      set sides [lmap width $sides own [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
        expr {max($width, $own)}
      }]
    }
    lassign $sides west south east north
    set box [$inst getBBox]
    lappend zones [list [plain [$inst getName]] \
      [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
  }
  if {[llength $zones] == 0} {
    error "no macro found"
  }

  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone macro x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr intruders
        if {$intruders <= 5} {
          lappend problems "[plain [$inst getName]] inside the halo of $macro"
        }
      }
    }
  }
  if {$intruders > 5} {
    lappend problems "$intruders cells inside halos in all"
  }

  verdict keepouts $problems \
    "[llength $zones] macros, halos of [setting macro_halo_x] um east and west and [setting macro_halo_y] um north and south, no cell inside"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set edge_pins {N {} S {} W {} E {}}
set pin_places [dict create]

run_check pin_sides {
  set problems {}
  set checked 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$term getName]]
    set expected ""
    foreach {pattern side} $port_sides {
      if {[regexp $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend problems "$name has no planned edge"
      continue
    }

    set boxes {}
    foreach bpin [$term getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend problems "$name not placed"
      continue
    }

    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box yMax] >= [$die yMax]} {
        set side N
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set side S
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box xMin] <= [$die xMin]} {
        set side W
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set side E
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$side ne ""} {
        dict lappend pin_places $name [list $side $layer $position]
      }
      if {$side eq ""} {
        lappend problems "$name off the die edge"
      } elseif {$side ne $expected} {
        lappend problems "$name on edge $side, planned $expected"
      } elseif {$layer ni [dict get $edge_layers $side]} {
        lappend problems "$name on $layer at edge $side"
      } else {
        dict lappend edge_pins $side [list $position $name]
      }
    }
    incr checked
  }
  if {$checked == 0} {
    error "no signal pin"
  }

  verdict pin_sides $problems \
    "$checked signal pins on their planned edges and layers"
}

# ----------------------------------------------------------------------------
# Pin order along each edge
# ----------------------------------------------------------------------------

run_check pin_order {
  set problems {}
  set ports 0
  dict for {side pins} $edge_pins {
    # North and south run west to east, west and east run south to north
    set ordered [lsort -integer -index 0 $pins]
    foreach level {port_base port_interface} {
      set closed {}
      set current ""
      foreach pin $ordered {
        set group [$level [lindex $pin 1]]
        if {$group eq $current} {
          continue
        }
        if {$group in $closed} {
          lappend problems "$group split on edge $side"
        }
        if {$current ne ""} {
          lappend closed $current
        }
        set current $group
      }
      if {$current ne ""} {
        lappend closed $current
      }
      if {$level eq "port_base"} {
        incr ports [llength [lsort -unique $closed]]
      } else {
        set cores [lsearch -all -inline -regexp $closed {^core[0-7]$}]
        if {$cores ne [lsort $cores]} {
          lappend problems "core ports on edge $side run [join $cores { }] from west to east"
        }
      }
    }
  }
  if {$ports == 0} {
    error "no placed pin to order"
  }
  set figure "$ports ports grouped on their edges, core ports in index order west to east"

  # Edges, layers and ranks of a committed pin order
  if {[has_setting plan_pin_order]} {
    set reference_file [setting plan_pin_order]
    if {[catch {open $reference_file} handle]} {
      error "reference pin order: $handle"
    }
    set lines [split [read $handle] \n]
    close $handle

    set reference [dict create]
    set reference_edges {N {} S {} W {} E {}}
    set line_number 0
    foreach line $lines {
      incr line_number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      lassign $fields edge rank name layer x y
      if {[llength $fields] != 6 || $edge ni {north south west east}
          || ![string is integer -strict $rank] || ![string is double -strict $x]
          || ![string is double -strict $y]} {
        error "$reference_file line $line_number does not parse: $line"
      }
      if {[dict exists $reference $name]} {
        error "$reference_file line $line_number repeats $name"
      }
      set side [string toupper [string index $edge 0]]
      dict set reference $name [list $side $layer $rank]
      dict lappend reference_edges $side [list $rank $name]
    }
    if {[dict size $reference] == 0} {
      error "$reference_file holds no pin"
    }
    dict for {side entries} $reference_edges {
      set ranks [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 0}]
      for {set index 0} {$index < [llength $ranks]} {incr index} {
        if {[lindex $ranks $index] != $index} {
          error "$reference_file ranks on edge $side do not run 0 to [expr {[llength $ranks] - 1}]"
        }
      }
    }

    # Edge and layer of each pin
    set along {N {} S {} W {} E {}}
    dict for {name places} $pin_places {
      if {![dict exists $reference $name]} {
        lappend problems "$name not in the reference pin order"
        continue
      }
      if {[llength $places] != 1} {
        lappend problems "$name has [llength $places] shapes on the edges"
        continue
      }
      lassign [lindex $places 0] side layer position
      lassign [dict get $reference $name] reference_side reference_layer
      if {$side ne $reference_side} {
        lappend problems "$name on edge $side, reference $reference_side"
        continue
      }
      if {$layer ne $reference_layer} {
        lappend problems "$name on $layer at edge $side, reference $reference_layer"
      }
      dict lappend along $side [list $position $name]
    }
    dict for {name entry} $reference {
      if {![dict exists $pin_places $name]} {
        lappend problems "$name of the reference not placed on an edge"
      }
    }

    # Order of the pins that share an edge with the reference
    dict for {side pins} $along {
      set placed [lsort -integer -index 0 $pins]
      set names [lmap pin $placed {lindex $pin 1}]
      set expected {}
      foreach entry [lsort -integer -index 0 [dict get $reference_edges $side]] {
        if {[lindex $entry 1] in $names} {
          lappend expected [lindex $entry 1]
        }
      }
      for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        if {$index > 0 && [lindex $placed $index 0] == [lindex $placed $index-1 0]} {
          lappend problems "[lindex $names $index-1] and $name at one position on edge $side"
        }
        if {$name ne [lindex $expected $index]} {
          lappend problems "$name out of order on edge $side, rank $index, reference rank [lindex [dict get $reference $name] 2]"
        }
      }
    }
    append figure ", [dict size $reference] pins on the edges and layers and in the order of $reference_file"
  }

  verdict pin_order $problems $figure
}

# ----------------------------------------------------------------------------
# Pin pitch per edge and layer
# ----------------------------------------------------------------------------

# Only a level that sets the pitch is held to it. Release 1.2's west and east
# pins, which releases 1.0 to 2.1 keep, are 0.256 um apart on M6.
if {[has_setting plan_pin_pitch]} {
  run_check pin_pitch {
    set limit [setting plan_pin_pitch]
    if {![string is double -strict $limit] || $limit <= 0} {
      error "plan_pin_pitch is $limit"
    }
    set limit_dbu [expr {round($limit * $dbu)}]

    set layer_pins [dict create]
    dict for {name places} $pin_places {
      foreach place $places {
        lassign $place side layer position
        dict lappend layer_pins "$side $layer" $position
      }
    }
    if {[dict size $layer_pins] == 0} {
      error "no placed pin"
    }

    # The limit holds for the mean pitch along each edge and layer. Pins sit
    # on routing tracks, so two neighbours may stand closer by up to one
    # track, but never closer than the limit rounded down to the track pitch.
    set passed 1
    set figures {}
    foreach side {N S W E} {
      foreach key [lsort [dict keys $layer_pins "$side *"]] {
        set positions [lsort -integer [dict get $layer_pins $key]]
        if {[llength $positions] < 2} {
          continue
        }
        set layer [$tech findLayer [lindex $key 1]]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          error "layer [lindex $key 1] has no track grid"
        }
        if {$side in {N S}} {
          lassign [$grid getGridPatternX 0] origin count step
        } else {
          lassign [$grid getGridPatternY 0] origin count step
        }
        set floor_dbu [expr {int($limit_dbu / $step) * $step}]
        set gap [expr {[lindex $positions 1] - [lindex $positions 0]}]
        foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
          set gap [expr {min($gap, $next - $previous)}]
        }
        set mean [expr {double([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1)}]
        set figure [format "%s mean %.3f smallest %.3f" $key [microns $mean] [microns $gap]]
        if {$mean < $limit_dbu} {
          set passed 0
          append figure " (mean below)"
        }
        if {$gap < $floor_dbu} {
          set passed 0
          append figure [format " (below %.3f)" [microns $floor_dbu]]
        }
        lappend figures $figure
      }
    }

    report pin_pitch $passed \
      "pitch per edge and layer in um [join $figures {, }], limit $limit um"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

run_check routing_layers {
  set problems {}
  set top_level [[$tech findLayer $top_signal] getRoutingLevel]

  # Flow settings, and the database where it holds a top layer
  set settings {}
  foreach name {signal_layers clock_layers} {
    set top [lindex [split [setting $name] -] end]
    lappend settings "$name [setting $name]"
    if {[[$tech findLayer $top] getRoutingLevel] > $top_level} {
      lappend problems "$name [setting $name] reach above $top_signal"
    }
  }
  set block_top [$block getMaxRoutingLayer]
  if {$block_top > 0} {
    lappend settings "database top layer level $block_top"
    if {$block_top != $top_level} {
      lappend problems "database top routing level $block_top, plan $top_signal"
    }
  }
  if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    lappend settings "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
    if {$::env(MAX_ROUTING_LAYER) ne $top_signal} {
      lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), plan $top_signal"
    }
  }

  # Pins
  set supply_pins 0
  foreach term [$block getBTerms] {
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          incr supply_pins
          if {[$layer getName] ne $supply_layer} {
            lappend problems "supply pin [$term getName] on [$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend problems "signal pin [plain [$term getName]] on [$layer getName]"
        }
      }
    }
  }
  if {$supply_pins == 0} {
    lappend problems "no supply pin"
  }

  # Special wires and route guides
  set upper_supply 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} {
          continue
        }
        if {[$layer getRoutingLevel] > $top_level} {
          if {$supply} {
            incr upper_supply
          } else {
            lappend problems "signal net [plain [$net getName]] wired on [$layer getName]"
          }
        }
      }
    }
    if {!$supply} {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
          lappend problems "signal net [plain [$net getName]] guided on [[$guide getLayer] getName]"
          break
        }
      }
    }
  }

  verdict routing_layers $problems \
    "signals up to $top_signal ([join $settings {, }]), $supply_pins supply pins on $supply_layer, $upper_supply supply shapes above $top_signal; routed wires are left to sign-off"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root "?"
  foreach term [$net getBTerms] {
    set root [plain [$term getName]]
  }
  if {$root eq "?"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      set role [cell_role [$inst getMaster]]
      if {$role eq "clock_gate"} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {$role in {buffer inverter}} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set root [clock_root [$iterm getNet]]
          }
        }
      } else {
        set root "?[plain [$inst getName]]"
      }
    }
  }
  dict set ::clock_roots $net $root
  return $root
}
set clock_roots [dict create]

# Scan inputs and chain ends reached from a net through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  foreach term [$net getBTerms] {
    set name [plain [$term getName]]
    if {[$term getIoType] eq "OUTPUT" && [regexp {^scan_out\[} $name]} {
      lappend sinks [list port $name]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set role [cell_role [$inst getMaster]]
    if {$role eq "scan_flop" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$role in {buffer inverter}} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

set used_spare_flops [dict create]
run_check scan_chains {
  set problems {}

  # Unused spare flops join no chain, and their scan pins are tied low. A
  # spare flop that a metal change uses has its D off the tie net and joins
  # a chain like any other scan flop.
  set scan_flops 0
  set spare_flops 0
  set used_spares 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set role [cell_role [$inst getMaster]]
    set spare [string match spare_* [plain [$inst getName]]]
    if {$role eq "scan_flop" && $spare} {
      set d_net [[$inst findITerm D] getNet]
      set used [expr {$d_net ne "NULL" && ![string match spare_tie_* [plain [$d_net getName]]]}]
    }
    if {$role eq "scan_flop" && $spare && !$used} {
      incr spare_flops
      foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match spare_tie_* [plain [$net getName]]]} {
          lappend problems "spare flop [plain [$inst getName]] has $pin off its tie net"
        }
      }
    } elseif {$role eq "scan_flop" && $spare} {
      incr used_spares
      incr scan_flops
      dict set ::used_spare_flops $inst 1
    } elseif {$role eq "scan_flop"} {
      incr scan_flops
    } elseif {$role eq "flop"} {
      lappend plain_flops [plain [$inst getName]]
    }
  }
  if {[llength $plain_flops]} {
    lappend problems "[llength $plain_flops] flops without scan ([first_few $plain_flops])"
  }

  set first_stages 0
  foreach inst [$block getInsts] {
    if {[regexp $sync_first_stage [plain [$inst getName]]]} {
      incr first_stages
    }
  }
  if {$first_stages == 0} {
    lappend problems "no synchronizer first stage found by name"
  }

  if {[setting scan_chains_clk] + 1 != $chain_count} {
    lappend problems "flow stitches [setting scan_chains_clk] clk chains, plan [expr {$chain_count - 1}]"
  }

  set on_chains [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing or unconnected"
      continue
    }
    set expected_root [expr {$chain == $reg_chain ? "reg_clk" : "clk"}]
    set net [$term getNet]
    set length 0
    set last ""
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain has [llength $sinks] scan loads on net [plain [$net getName]]"
        break
      }
      lassign [lindex $sinks 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at $target"
        }
        break
      }
      if {[string match spare_* [plain [$target getName]]] && ![dict exists $::used_spare_flops $target]} {
        lappend problems "chain $chain reaches unused spare flop [plain [$target getName]]"
        break
      }
      if {[dict exists $on_chains $target]} {
        lappend problems "chain $chain meets [plain [$target getName]] again"
        break
      }
      dict set on_chains $target $chain
      incr length
      set last [plain [$target getName]]
      set root [clock_root [[$target findITerm CLK] getNet]]
      if {$root ne $expected_root} {
        lappend problems "chain $chain holds $last clocked from $root"
      }
      set output [output_iterm $target]
      if {$output eq "" || [$output getNet] eq "NULL"} {
        lappend problems "chain $chain stops at $last"
        break
      }
      set net [$output getNet]
    }
    lappend lengths $length
    if {$last ne "" && [regexp $sync_first_stage $last]} {
      lappend problems "chain $chain ends on synchronizer first stage $last"
    }
  }

  set stitched [dict size $on_chains]
  if {$stitched != $scan_flops} {
    lappend problems "[expr {$scan_flops - $stitched}] of $scan_flops scan flops on no chain"
  }

  verdict scan_chains $problems \
    "$chain_count chains, $stitched scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain, 0 to [expr {$reg_chain - 1}] on clk and $reg_chain on reg_clk, none ends on one of $first_stages synchronizer first stages, $used_spares used spare flops on chains, $spare_flops unused spare flops on no chain"
}

exit $status
