# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock-tree leaf
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Scan loads reached from a net through buffers and inverters, each with the
# load on the net itself that leads to it
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [scan_loads [$output getNet]] {
          lappend loads [list {*}[lrange $load 0 1] $iterm]
        }
      }
    }
  }
  return $loads
}

# A scan output is reached from the last flop through buffers. Where one of
# them also drives logic, the chain's end may not move at that buffer.
proc exclusive_path {iterm} {
  set inst [$iterm getInst]
  while 1 {
    set net [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[llength $loads] == 0}]
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set chain_count [expr {$scan_chains_clk + 1}]
set chains {}
set heads  {}
set tails  {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set head ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $index has [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind target via
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        error "chain $index ends at [$target getName]"
      }
      if {$via eq $target} {
        lappend tails [list port $via]
      } elseif {[exclusive_path $via]} {
        lappend tails [list pin $via]
      } else {
        lappend tails [list shared $target]
      }
      break
    }
    if {$head eq ""} {
      set head [[$target findITerm SI] getNet]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  lappend chains $flops
  lappend heads  $head
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its D through buffers and inverters from an
# asynchronous input or from a flop of the other clock's chains.
set chain_of [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set domain [expr {$index < $scan_chains_clk ? "clk" : "reg_clk"}]
  foreach inst [lindex $chains $index] {
    dict set chain_of $inst $domain
  }
}

proc data_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set first_stages [dict create]
dict for {inst domain} $chain_of {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [lsearch -exact $async_inputs $source] >= 0} {
    dict set first_stages $inst 1
  } elseif {$kind eq "inst" && [dict exists $chain_of $source] && [dict get $chain_of $source] ne $domain} {
    dict set first_stages $inst 1
  }
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Flops that share a leaf net see almost no skew between them, so a hop
# between them needs no hold cells. The clk flops are cut into stripes of
# equal size with each leaf's flops kept together, and each chain runs north
# up the west half of its stripe and back down the east half, leaf by leaf,
# so that both ends stay at the south edge with the scan pins.
proc flop_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc leaf_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {name members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [flop_xy $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend leaves [list $name [expr {$sx / $count}] [expr {$sy / $count}] $members]
  }
  return $leaves
}

# Nearest neighbour walk through the flops of one leaf, from a point
proc leaf_walk {members x y} {
  set walk {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [flop_xy [lindex $members $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $members $best]
    lappend walk $inst
    lassign [flop_xy $inst] x y
    set members [lreplace $members $best $best]
  }
  return $walk
}

proc order_chain {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set leaves [lsort -real -index 1 [leaf_groups $flops]]
  set half   [expr {[llength $leaves] / 2}]
  set west   [lsort -real -increasing -index 2 [lrange $leaves 0 [expr {$half - 1}]]]
  set east   [lsort -real -decreasing -index 2 [lrange $leaves $half end]]
  set chain {}
  set x [lindex $leaves 0 1]
  set y 0.0
  foreach leaf [concat $west $east] {
    set walk [leaf_walk [lindex $leaf 3] $x $y]
    lappend chain {*}$walk
    lassign [flop_xy [lindex $walk end]] x y
  }
  return $chain
}

# Falling-edge flops go first, where they cannot swallow a shift cycle, and
# no chain ends on a synchronizer's first stage.
proc finish_chain {chain} {
  set falling {}
  set rising  {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat [order_chain $falling] [order_chain $rising]]
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [dict exists $::first_stages [lindex $chain $index]]} {incr index -1} {}
  if {$index != $last} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] \
                      [lrange $chain [expr {$index + 1}] end] [list [lindex $chain $index]]]
  }
  if {[dict exists $::first_stages [lindex $chain end]]} {
    error "a chain of only synchronizer first stages"
  }
  return $chain
}

set core_flops {}
foreach flops [lrange $chains 0 end-1] {
  lappend core_flops {*}$flops
}
set ordered {}
foreach leaf [lsort -real -index 1 [leaf_groups $core_flops]] {
  lappend ordered {*}[lsort -real -index 1 [lmap inst [lindex $leaf 3] {list $inst {*}[flop_xy $inst]}]]
}
set ordered [lmap entry $ordered {lindex $entry 0}]
set count [llength $ordered]
set new_chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  lappend new_chains [finish_chain [lrange $ordered $first $last]]
}
lappend new_chains [finish_chain [lindex $chains end]]

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# Each scan input leaves its net, and a buffer that then drives nothing goes
# with its net, back to the first net that still has loads.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    # A macro's pins are no input signals to the database, so every input
    # pin counts as a load.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] in {INPUT INOUT}} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set released {}
foreach flops $chains {
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend released [[$si getNet] getName]
    $si disconnect
  }
}
foreach tail $tails {
  lassign $tail kind term
  if {$kind eq "pin"} {
    lappend released [[$term getNet] getName]
    $term disconnect
  }
}
set head_names [lmap net $heads {$net getName}]
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $head_names $name] < 0} {
    drop_unloaded $net
  }
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $new_chains head $heads tail $tails {
  set net $head
  set length 0.0
  set previous ""
  set shared 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [flop_output $inst]
    if {$previous ne ""} {
      lassign [flop_xy $previous] x0 y0
      lassign [flop_xy $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr shared
      }
    }
    set previous $inst
  }
  lassign $tail kind term
  if {$kind eq "port"} {
    set old [$term getNet]
    $term disconnect
    $term connect $net
    drop_unloaded $old
  } elseif {$kind eq "shared"} {
    set old [$term getNet]
    $term disconnect
    drop_unloaded $old
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $term connect $port_net
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $term connect $net
  }
  puts [format "scan reorder %2d  %5d flops  %8.0f um  %5d hops within a leaf" \
    $index [llength $chain] $length $shared]
  incr index
}

# Scan output buffers need their supplies
global_connect
