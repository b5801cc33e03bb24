# ============================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tracing helpers
# ----------------------------------------------------------------------------

# Output pin that drives a net, or the port name for a port's net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Walks back from a net through buffers, inverters and clock gates to the
# port or register that drives it.
proc trace_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
  error "no source found within 64 cells of [$net getName]"
}

proc flop_domain {inst} {
  lassign [trace_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port"} {
    error "the clock of [$inst getName] does not come from a port"
  }
  return $source
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    dict set domain_of $inst [flop_domain $inst]
  }
}

# A synchronizer's first stage is a flop whose D comes straight from a flop
# of the other clock or from an asynchronous input.
set first_stages [dict create]
dict for {inst domain} $domain_of {
  lassign [trace_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [lsearch -exact $async_inputs $source] >= 0} {
    dict set first_stages $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source]
            && [dict get $domain_of $source] ne $domain} {
    dict set first_stages $inst 1
  }
}

set core_flops     {}
set register_flops {}
dict for {inst domain} $domain_of {
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$domain eq $scan_clock} {
    lappend core_flops $entry
  } elseif {$domain eq $scan_reg_clock} {
    lappend register_flops $entry
  } else {
    error "[$inst getName] is clocked by $domain, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs north up the west half of its stripe and back down the east
# half, so that both its ends lie at the south edge with the scan pins.
# Falling-edge flops go first, where they cannot swallow a shift cycle.
proc order_stripe {flops} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set west  [lsort -real -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east  [lsort -real -decreasing -index 2 [lrange $flops $half end]]
  set chain {}
  set falling {}
  foreach entry [concat $west $east] {
    set inst [lindex $entry 0]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend chain $inst
    }
  }
  set chain [concat $falling $chain]

  # No chain ends on a synchronizer's first stage.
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

set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  lappend chains [order_stripe [lrange $core_flops $first $last]]
}
lappend chains [order_stripe $register_flops]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set net [port_net "scan_in\[$index\]"]
  set length 0.0
  set previous ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    $si connect $net
    set net [output_net $inst]
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set previous $inst
  }

  # The tie that held scan_out low in the netlist goes, and the port joins
  # the last flop's output.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lassign [net_driver $old] kind driver
    if {$kind eq "pin" && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
  puts [format "scan chain %2d  %-8s %5d flops  %8.0f um" $index \
    [dict get $domain_of [lindex $chain 0]] [llength $chain] $length]
  incr index
}
puts "scan chains: [dict size $first_stages] synchronizer first stages kept off the chain ends"
