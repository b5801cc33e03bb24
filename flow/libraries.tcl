# ============================================================================
# libraries.tcl : corners, Liberty, restricted cells and wire RC
# ============================================================================

proc liberty_files {tag} {
  set files {}
  foreach vt $::vt_flavours {
    set name [dict get $::vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_2*.lib.gz]
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return [lsort -unique $files]
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach file [liberty_files $tag] {
    # The FF view of the RVT simple cells lies there under two names, one a
    # link to the other, so it is read once.
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $file]} {
      continue
    }
    read_liberty -corner $corner $file
  }
}

# The macros have one typical view, which serves both corners.
dict for {corner tag} $corners {
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Restricted cell list
# ----------------------------------------------------------------------------

if {![file readable $dont_use_file]} {
  error "restricted cell list $dont_use_file is missing"
}
set dont_use_patterns {}
set list_handle [open $dont_use_file]
foreach line [split [read $list_handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend dont_use_patterns {*}$line
  }
}
close $list_handle
if {[llength $dont_use_patterns] == 0} {
  error "restricted cell list $dont_use_file is empty"
}

# Flops without a scan twin never enter the layout either.
lappend dont_use_patterns DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
set_dont_use $dont_use_patterns

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
