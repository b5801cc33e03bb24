# ============================================================================
# port_slack_order.tcl : port slack by order of constraints and parasitics
# ============================================================================

# The router passes no arguments to a script, so the environment names the
# inputs: PORT_DB and PORT_SPEF the layout, PORT_CORNER ss (setup) or ff
# (hold), PORT_ORDER stage (constraints, then parasitics) or signoff
# (parasitics, constraints, parasitics again), and PORT_REPORT the output.
# Each corner and order is timed in a session of its own, because the port
# budgets take their reference register when the constraints are read.
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set database   [required PORT_DB]
set parasitics [required PORT_SPEF]
set corner     [required PORT_CORNER]
set order      [required PORT_ORDER]
set report     [required PORT_REPORT]
foreach file [list $database $parasitics $sdc_flow] {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
}
set sides {ss max ff min}
if {![dict exists $sides $corner] || ![dict exists $corners $corner]} {
  error "PORT_CORNER is ss or ff, not '$corner'"
}
if {$order ni {stage signoff}} {
  error "PORT_ORDER is stage or signoff, not '$order'"
}
set side [dict get $sides $corner]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

set corners [dict create $corner [dict get $corners $corner]]
read_db $database
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl

if {$order eq "signoff"} {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
read_spef $parasitics

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set lines {}
lappend lines "database   $database" "parasitics $parasitics" "constraints $sdc_flow"
lappend lines "corner     $corner" "order      $order" "check      [dict get {max setup min hold} $side]"

# The budgets hold '-clock CLOCK -reference_pin PIN' once the tree is built.
foreach {clock words} [list clk $core_clock reg_clk $reg_clock] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the budgets of $clock have no reference pin: $words"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $name: $text"
  }
  lappend lines [format "reference  %-8s %-44s early %8.3f  late %8.3f  mean of registers %8.3f ps" \
    $clock $name $early $late [mean_clock_arrival $clock]]
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# Worst path to each end, from the inputs or to the outputs of each group
set groups {
  core_in   {core*  input  -from}
  core_out  {core*  output -to}
  hdr_in    {hdr_*  input  -from}
  hdr_out   {hdr_*  output -to}
  pt_in     {pt_*   input  -from}
  pt_out    {pt_*   output -to}
}
set ends {}
dict for {group query} $groups {
  lassign $query pattern direction option
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    error "no $direction ports match $pattern"
  }
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path for $group"
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] $group]
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows 0] slack start end
  lappend lines [format "group      %-8s %5d ports %5d ends  worst %8.3f ps  from %s to %s" \
    $group [llength $ports] [llength $rows] $slack $start $end]
  lappend ends {*}$rows
}

set rank 0
foreach row [lrange [lsort -real -index 0 $ends] 0 9] {
  lassign $row slack start end group
  lappend lines [format "end %2d     %-8s %8.3f ps  from %s to %s" [incr rank] $group $slack $start $end]
}

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
