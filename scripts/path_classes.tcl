# ============================================================================
# path_classes.tcl : worst setup paths at SS by path class
# ============================================================================

# Run in the router on a placed database (MEASURE_DB), with the stage
# environment of its level. Writes MEASURE_PREFIX_classes.txt.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $threads

foreach name {MEASURE_DB MEASURE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_classes: $name is not set"
  }
}
if {![file exists $::env(MEASURE_DB)]} {
  error "path_classes: no database $::env(MEASURE_DB)"
}

read_db $::env(MEASURE_DB)
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_constraints $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each class names its endpoints, and optionally its start points. The
# pattern matches full pin or port names.
set classes {
  "port 3 unlock to lock stage 2" {u_port[3].unlock_request*} {u_lock.stage2_*}
  "any port to lock stage 2"      {}                          {u_lock.stage2_*}
  "lock unit, all ends"           {}                          {u_lock.*}
  "bank write data registers"     {}                          {u_bank[*].ram_write_data*}
  "bank write data, macro pins"   {}                          {u_bank[*].u_ram.u_macro/wd_in[*]}
  "bank address and enables"      {}                          {u_bank[*].u_ram.u_macro/addr_in[*] u_bank[*].u_ram.u_macro/we_in u_bank[*].u_ram.u_macro/ce_in}
  "crossbar return"               {}                          {u_band_*.g_return[*].*}
  "pass-through"                  {}                          {u_passthru.*}
  "waiter table"                  {}                          {u_lock.u_waiters.*}
  "output ports"                  {}                          {}
  "input ports"                   {}                          {}
}

# Scan paths are left out: the functional mode holds scan_en at 0, and the
# flow's constraints leave it free only so that shift paths get hold repair.
set registers [all_registers -edge_triggered]
set inputs {}
foreach port [all_inputs] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ni {clk reg_clk rst_n reg_rst_n}} {
    lappend inputs $port
  }
}

proc end_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string match */* $pattern]} {
      set found [get_pins -quiet $pattern]
    } else {
      set found [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
    }
    foreach pin $found {
      lappend pins $pin
    }
  }
  return $pins
}

proc start_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"] {
      lappend pins $pin
    }
  }
  return $pins
}

set handle [open $::env(MEASURE_PREFIX)_classes.txt w]
puts $handle [format "%-32s %10s  %s" class "slack ps" "worst path"]
foreach {name from to} $classes {
  set options [list -path_delay max -corner ss -group_path_count 1]
  if {$name eq "output ports"} {
    lappend options -to [all_outputs] -from $registers
  } elseif {$name eq "input ports"} {
    lappend options -from $inputs
  } else {
    set ends [end_pins $to]
    if {![llength $ends]} {
      puts $handle [format "%-32s %10s  %s" $name - "no endpoint matches"]
      continue
    }
    lappend options -to $ends
    if {![llength $from]} {
      lappend options -from $registers
    }
  }
  if {[llength $from]} {
    set starts [start_pins $from]
    if {![llength $starts]} {
      puts $handle [format "%-32s %10s  %s" $name - "no start point matches"]
      continue
    }
    lappend options -from $starts
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    puts $handle [format "%-32s %10s  %s" $name - "no constrained path"]
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $handle [format "%-32s %10.1f  %s -> %s" $name $slack $start $end]
}
close $handle
puts [exec cat $::env(MEASURE_PREFIX)_classes.txt]
