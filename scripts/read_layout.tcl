# ============================================================================
# read_layout.tcl : load the layout or netlist named by CHECK_DESIGN
# ============================================================================

# Started from a plain Tcl shell, a check runs itself again in the router
# (PNR), with the design named by its first argument.
proc run_in_router {script keys} {
  if {[llength [info commands ord::get_db_block]]} {
    return
  }
  if {[llength $::argv]} {
    set ::env(CHECK_DESIGN) [lindex $::argv 0]
  }
  if {![info exists ::env(PNR)] || $::env(PNR) eq ""} {
    foreach key $keys {
      puts "$key: FAIL cannot run: the router command PNR is not set"
    }
    exit 1
  }
  set code [catch {exec {*}$::env(PNR) -exit $script >@ stdout 2>@ stderr}]
  exit [expr {$code ? 1 : 0}]
}

# A database is read as it is, or taken as already open. A DEF or a netlist
# needs the kit's LEF, which LEF_FILES can replace.
proc read_layout {} {
  if {![info exists ::env(CHECK_DESIGN)] || $::env(CHECK_DESIGN) eq ""} {
    set block [ord::get_db_block]
    if {$block ne "NULL" && $block ne ""} {
      return $block
    }
    error "CHECK_DESIGN is not set and no design is open"
  }
  set design $::env(CHECK_DESIGN)
  if {![file readable $design]} {
    error "cannot read $design"
  }

  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    if {[info exists ::env(LEF_FILES)]} {
      set lef_files $::env(LEF_FILES)
    } else {
      set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
      set lef_files [list \
        $lef_dir/asap7_tech_1x_201209.lef \
        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
        $lef_dir/fakeram_256x128.lef \
        $lef_dir/fakeregfile_128x64.lef]
    }
    foreach lef $lef_files {
      read_lef $lef
    }
    if {[file extension $design] eq ".def"} {
      read_def $design
    } else {
      read_verilog $design
      link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "hlb"}]
    }
  }

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    error "$design holds no design"
  }
  return $block
}
