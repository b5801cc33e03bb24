# ============================================================================
# views_sta.tcl : timing of one mode and corner from the views
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set out_dir     [env_or OUT_DIR .]
set mode        [env_or MODE func]
set corner      [env_or CORNER ss]
set tag         [string toupper $corner]
set top         hlb
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The simulation netlist holds every cell that times, without taps, fill
# and decap, and without supply pins, so it is the one read here.
set netlist $handoff_dir/${top}_sim.v
set handle [open $netlist]
set text [read $handle]
close $handle
set cells [lsort -unique [regexp -all -inline -line {^\s*(?:[A-Za-z]\w*_ASAP7_75t_(?:R|L|SL)|fake\w+)(?=\s)} $text]]
set cells [lmap cell $cells {string trim $cell}]
unset text
lassign [used_flavours $cells] flavours macros
puts "cells used: flavours $flavours, macros $macros"

foreach file [kit_liberty_files $tag $flavours $macros] {
  read_liberty $file
}
read_verilog $netlist
link_design $top
read_spef $handoff_dir/$top.spef
read_sdc $handoff_dir/${top}_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Parasitics coverage
# ----------------------------------------------------------------------------

# Drivers without parasitics count only where their net has a load. Spare
# cells drive nothing and have no wire, so the extraction leaves them out.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  error "no parasitics annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
    puts "unannotated driver with loads: $name"
  }
}
puts "unannotated drivers $unannotated_drivers, with loads $unannotated"

# ----------------------------------------------------------------------------
# Worst ends
# ----------------------------------------------------------------------------

# Sign-off reports register and macro ends apart from output ports, so
# both are found here. Output ports are searched on their own, since
# thousands of register ends can stand before them, and enough paths are
# taken from each group that a register end shows up behind the outputs.
set path_limit 5000

proc end_line {check path_end} {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_full_name [$path_end startpoint]]
  set end   [get_full_name [$path_end pin]]
  return [format "%s\t%.3f\t%s\t%s" $check $slack $start $end]
}

proc worst_of {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc worst_ends {delay} {
  set others {}
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::path_limit \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    dict incr groups [$path_end path_group_name]
    if {![$path_end is_output_delay]} {
      lappend others $path_end
    }
  }
  if {[llength $others] == 0} {
    dict for {group count} $groups {
      if {$count >= $::path_limit} {
        error "group $group: the first $count $delay ends are all output ports"
      }
    }
  }
  set outputs [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -endpoint_path_count 1]
  return [list [worst_of $others] [worst_of $outputs]]
}

set output [open $out_dir/views_${mode}_$corner.tsv w]
puts $output "# mode $mode corner $tag netlist [file tail $netlist] unannotated_drivers $unannotated_drivers unannotated_with_loads $unannotated"
foreach {delay checks} {max {setup output_setup} min {hold output_hold}} {
  foreach path_end [worst_ends $delay] check $checks {
    if {$path_end eq ""} {
      puts $output "$check\tnone"
    } else {
      puts $output [end_line $check $path_end]
    }
  }
}
close $output
puts "wrote $out_dir/views_${mode}_$corner.tsv"
