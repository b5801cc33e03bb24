# ============================================================================
# kit_liberty.tcl : kit Liberty of one corner for the cells used
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home    [env_or FLOW_HOME /opt/orfs/flow]
set platform_dir [env_or PLATFORM_DIR $flow_home/platforms/asap7]
set lib_dir      $platform_dir/lib/NLDM

# Vt flavours and macros named by a list of cell names
proc used_flavours {cells} {
  set flavours {}
  set macros {}
  foreach cell $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict set flavours $vt 1
    } elseif {[string match fake* $cell]} {
      dict set macros $cell 1
    }
  }
  return [list [lsort [dict keys $flavours]] [lsort [dict keys $macros]]]
}

# Liberty files of one corner tag (SS or FF). The kit holds some views twice,
# once as a link to the other, and each is read once.
proc kit_liberty_files {tag flavours macros} {
  set names {R RVT L LVT SL SLVT}
  set files {}
  foreach vt $flavours {
    set name [dict get $names $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set found [lsort [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_*.lib.gz]]
      set kept {}
      foreach file $found {
        if {[file type $file] eq "link"
            && [file join [file dirname $file] [file readlink $file]] in $found} {
          continue
        }
        lappend kept $file
      }
      if {[llength $kept] != 1} {
        error "expected one $group $name $tag Liberty file in $::lib_dir, found [llength $kept]"
      }
      lappend files {*}$kept
    }
    set seq $::lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    if {![file readable $seq]} {
      error "missing $seq"
    }
    lappend files $seq
  }
  foreach macro $macros {
    set file $::lib_dir/$macro.lib
    if {![file readable $file]} {
      error "missing $file"
    }
    lappend files $file
  }
  return $files
}
