# ============================================================================
# constraints.tcl : self-contained constraints of one mode and corner
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $threads

# Port budgets count from the mean clock arrival at the port registers, which
# differs between the corners, so each mode gets one file a corner.
set mode      [env_or MODE func]
set corner    [env_or CORNER ss]
set views_dir [env_or VIEWS_DIR build/handoff]
set corners   [dict create $corner [dict get $corners $corner]]
set sdc_dir   [file dirname $sdc_flow]
set output    $views_dir/${top}_${mode}_$corner.sdc

# A grade's mode files carry the suffix of its flow constraints, as
# func_1g.sdc goes with flow_1g.sdc.
set grade_suffix ""
regexp {^flow(.*)\.sdc$} [file tail $sdc_flow] -> grade_suffix
set mode_file $sdc_dir/$mode$grade_suffix.sdc

read_db $build_dir/[env_or VIEWS_STAGE 6_final].odb
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
read_spef $views_dir/$top.spef

set ::clock_tree_built 1
read_constraints $mode_file
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $views_dir/$top.spef

# ----------------------------------------------------------------------------
# Clock arrival at the reference registers
# ----------------------------------------------------------------------------

# A delay with a reference pin counts from the late arrival there for its
# -max value and from the early one for its -min value, at inputs and
# outputs alike, as the timer reads it.
set arrivals {}
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set at    [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register; the clock tree is missing"
  }
  set pin  [lindex $words $at+1]
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  dict set arrivals $clock [list [get_full_name $pin] $early $late]
}

# ----------------------------------------------------------------------------
# Resolved text
# ----------------------------------------------------------------------------

proc resolved_delay {command bound budget clock} {
  lassign [dict get $::arrivals $clock] pin early late
  set arrival [expr {$bound eq "-max" ? $late : $early}]
  if {$command eq "set_input_delay"} {
    return [format %.1f [expr {$budget + $arrival}]]
  }
  return [format %.1f [expr {$budget - $arrival}]]
}

# A port list, eight names to a line. A bus that is there whole is
# written as one pattern.
proc port_list {ports} {
  set buses {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
      lappend names $bus\[*\]
    } else {
      lappend names {*}$bits
    }
  }
  set names [lsort -dictionary $names]
  set lines {}
  for {set at 0} {$at < [llength $names]} {incr at 8} {
    lappend lines [join [lrange $names $at [expr {$at + 7}]] " "]
  }
  return "\[get_ports {[join $lines " \\\n  "]}\]"
}

# Blank lines are collapsed, bus bits are braced, and the names of the
# project's mode files become those of the resolved ones.
proc emit {output line} {
  set line [regsub -all {\[get_ports (\w+\[\d+\])\]} $line {[get_ports {\1}]}]
  set line [string map [list shift.sdc "the scan shift constraints" func.sdc "the functional constraints"] $line]
  if {$line eq "" && $::last_blank} {
    return
  }
  set ::last_blank [expr {$line eq ""}]
  puts $output $line
}
set last_blank 0

# The files of the period and budgets set only variables. They are read into
# an interpreter of their own, and where speed.sdc is sourced their values
# are written as plain set lines.
set values [interp create]

proc copy_values {file output} {
  $::values eval [list source $file]
  if {[file tail $file] ne "speed.sdc"} {
    return
  }
  set names [interp create]
  set before [$names eval {info globals}]
  $names eval [list source $file]
  set added {}
  foreach name [lsort [$names eval {info globals}]] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  interp delete $names
  emit $output "# Core clock period, crossing bound and port budgets, in ps"
  foreach name $added {
    emit $output [format "set %-15s %s" $name [$::values eval [list set $name]]]
  }
}

# Copies one constraint file, with the files it sources in its place. The
# helper and its clock variables go, each delay that counted from them gets
# its number, and lists built by collection commands are written out.
proc copy_constraints {file output} {
  set handle [open $file]
  set lines  [split [string trimright [read $handle]] \n]
  close $handle

  # Banner of the included file
  if {[string match "# ====*" [lindex $lines 0]]} {
    set lines [lrange $lines 3 end]
  }

  foreach line $lines {
    if {[regexp {^\s*set\s+constraints\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> name]} {
      if {$name eq "speed.sdc" || [string match grade_*.sdc $name]} {
        copy_values [file join [file dirname $file] $name] $output
      } else {
        copy_constraints [file join [file dirname $file] $name] $output
      }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
      lassign [dict get $::arrivals $clock] pin early late
      emit $output "# At [string toupper $::corner] on the final layout, $clock reaches $pin"
      emit $output "# at $early ps early and $late ps late."
      set ::clock_words($variable) $clock
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+(\[delete_from_list .*\])\s*$} $line -> indent variable expression]} {
      emit $output "${indent}set $variable [port_list [uplevel #0 [list subst $expression]]]"
      continue
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
           $line -> command variable bound budget rest]} {
      set clock $::clock_words($variable)
      set budget [$::values eval [list subst $budget]]
      set delay [resolved_delay $command $bound $budget $clock]
      emit $output [format "%-16s -clock %-7s %s %7s %s" $command $clock $bound $delay $rest]
      continue
    }
    emit $output $line
  }
}

set rule "# [string repeat = 76]"
set handle [open $output w]
puts $handle $rule
puts $handle "# [file tail $output] : [dict get {func functional shift {scan shift} flow layout} $mode] mode at [string toupper $corner], resolved"
puts $handle $rule
puts $handle ""
puts $handle "# Port delays hold the budget plus the clock's arrival at the register"
puts $handle "# nearest the mean arrival of the final layout at this corner, so they"
puts $handle "# apply with propagated clocks and this corner's parasitics only."
puts $handle ""
set last_blank 1
copy_constraints $mode_file $handle
puts $handle ""
puts $handle "# [string repeat - 76]"
puts $handle "# Clock tree"
puts $handle "# [string repeat - 76]"
puts $handle ""
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle

# Nothing of the helper or of the project's own files may be left over.
set handle [open $output]
set text   [read $handle]
close $handle
foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {-reference_pin} {\{\*\}\$} {delete_from_list} {\mproc\M}} {
  if {[regexp -line "^\[^#\]*$pattern.*$" $text line]} {
    file delete $output
    error "[file tail $output] is not self-contained: $line"
  }
}
puts "wrote $output"
