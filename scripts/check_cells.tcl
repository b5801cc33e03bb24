# ============================================================================
# check_cells.tcl : removed cells and SLVT share of a layout
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]
run_in_router [info script] {restricted_cells slvt_share}

# SLVT limit of the specification, in percent of standard-cell instances
set slvt_limit 32.0

proc cannot_run {message} {
  puts "restricted_cells: FAIL cannot run: $message"
  puts "slvt_share: FAIL cannot run: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[catch {read_layout} block]} {
  cannot_run $block
}

set list_file build/cells/dont_use.txt
if {[info exists ::env(DONT_USE_FILE)]} {
  set list_file $::env(DONT_USE_FILE)
}
if {[catch {open $list_file} handle]} {
  cannot_run "no restricted cell list: $handle"
}
set removed [dict create]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    dict set removed $line 1
  }
}
close $handle
if {[dict size $removed] == 0} {
  cannot_run "$list_file lists no cell"
}

# ----------------------------------------------------------------------------
# Count every instance
# ----------------------------------------------------------------------------

# Fill, decap (LEF class CORE SPACER), taps and end caps carry no logic and
# are left out of the share. Removed cells are counted among all instances.
set instances 0
set standard_cells 0
set slvt_cells 0
set removed_used [dict create]
set unknown [dict create]

foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]

  if {[dict exists $removed $name]} {
    dict incr removed_used $name
  }

  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> threshold]} {
    dict incr unknown $name
    continue
  }
  incr standard_cells
  if {$threshold eq "SL"} {
    incr slvt_cells
  }
}

if {$instances == 0} {
  cannot_run "the design has no instance"
}
if {[dict size $unknown] > 0} {
  cannot_run "threshold unknown for [join [dict keys $unknown] {, }]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set status 0

set used 0
set detail {}
foreach name [lsort [dict keys $removed_used]] {
  set count [dict get $removed_used $name]
  incr used $count
  lappend detail "$name $count"
}
if {$used == 0} {
  puts "restricted_cells: PASS 0 of $instances instances use a removed cell"
} else {
  puts "restricted_cells: FAIL $used of $instances instances use a removed cell ([join $detail {, }])"
  set status 1
}

if {$standard_cells == 0} {
  puts "slvt_share: FAIL no standard cell counted"
  set status 1
} else {
  set share [expr {100.0 * $slvt_cells / $standard_cells}]
  set figure [format "%.1f%% SLVT (%d of %d standard cells, fill, decap and taps not counted; limit %.0f%%)" \
    $share $slvt_cells $standard_cells $slvt_limit]
  if {$share <= $slvt_limit} {
    puts "slvt_share: PASS $figure"
  } else {
    puts "slvt_share: FAIL $figure"
    set status 1
  }
}

exit $status
