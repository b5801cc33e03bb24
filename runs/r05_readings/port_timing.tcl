# ============================================================================
# port_timing.tcl : zero-budget constraints and arc values at ports
# ============================================================================

# Register-port inputs and outputs, and scan chain 15, belong to reg_clk.
set reg_clock_inputs  {reg_req reg_write reg_addr* reg_wdata* scan_in[15] reg_rst_n}
set reg_clock_outputs {reg_ack reg_rdata* scan_out[15]}

# Copies the hand-off constraints of one mode and corner with every port
# budget and the uncertainty at zero, so that a slack reads directly as an
# arc value. scan_en is left free and the scan ports are timed, as in the
# constraints that the timing views were made from. Derates are dropped
# when keep_derates is 0.
proc zero_budget_constraints {source target keep_derates} {
  set handle [open $source]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle

  set output [open $target w]
  puts $output "# from $source, port budgets and uncertainty at zero"
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_clock_uncertainty|set_case_analysis)\M} $line]} {
      continue
    }
    if {[regexp {^\s*set_false_path\s+-(from|to)\s+\[get_ports\s+scan_(in|out)\*\]} $line]} {
      continue
    }
    if {!$keep_derates && [regexp {^\s*set_timing_derate\M} $line]} {
      continue
    }
    puts $output $line
  }

  set reg_inputs  "\[get_ports {$::reg_clock_inputs}\]"
  set reg_outputs "\[get_ports {$::reg_clock_outputs}\]"
  puts $output ""
  puts $output "set_clock_uncertainty 0 \[all_clocks\]"
  puts $output "set_input_delay  0 -clock reg_clk $reg_inputs"
  puts $output "set_input_delay  0 -clock clk \[delete_from_list \[all_inputs\] \[concat \[get_ports {clk reg_clk}\] $reg_inputs\]\]"
  puts $output "set_output_delay 0 -clock reg_clk $reg_outputs"
  puts $output "set_output_delay 0 -clock clk \[delete_from_list \[all_outputs\] $reg_outputs\]"
  close $output
}

# Arc values of one port, one line per check and clock. An input gives its
# setup and hold time at the port against the capture clock, an output its
# latest and earliest clock-to-output time. Times are in ps.
proc port_arcs {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    return [list [join [list $port_name none missing] \t]]
  }
  set input [expr {[get_property $port direction] eq "input"}]
  set lines {}
  foreach delay {max min} {
    if {$input} {
      set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst [dict create]
    foreach path_end $path_ends {
      if {$input && [$path_end is_output_delay]} {
        continue
      }
      if {$input} {
        set clock [$path_end target_clk]
      } else {
        set clock [$path_end source_clk]
      }
      set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
      if {![dict exists $worst $clock_name] || [$path_end slack] < [[dict get $worst $clock_name] slack]} {
        dict set worst $clock_name $path_end
      }
    }
    dict for {clock_name path_end} $worst {
      set slack [expr {[$path_end slack] * 1e12}]
      set edge  [expr {[$path_end target_clk_time] * 1e12}]
      if {$input && $delay eq "max"} {
        set check setup
        set value [expr {$edge - $slack}]
      } elseif {$input} {
        set check hold
        set value [expr {-$slack - $edge}]
      } else {
        set check [expr {$delay eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
        set value [expr {[$path_end data_arrival_time] * 1e12}]
      }
      set kind [expr {[$path_end is_path_delay] ? "path_delay" : "clocked"}]
      lappend lines [join [list $port_name $check $clock_name [format %.3f $value] [format %.3f $slack] \
        $kind [get_full_name [$path_end pin]]] \t]
    }
    if {[dict size $worst] == 0} {
      lappend lines [join [list $port_name [expr {$delay eq "max" ? "late" : "early"}] none unconstrained] \t]
    }
  }
  return $lines
}

proc read_port_list {file} {
  set ports {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      continue
    }
    lappend ports [lindex [split [string trim $line]] 0]
  }
  close $handle
  return $ports
}
