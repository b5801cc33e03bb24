# ============================================================================
# synth.tcl : gatesyn synthesis of the hlb netlist
# ============================================================================

set top     $env(TOP)
set out_dir $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and restricted cells
# ----------------------------------------------------------------------------

# The first library sets the units, so the standard cells (ps, fF) come
# before the macros (ns, pF).
read_liberty {*}$env(LIB_FILES)
read_liberty {*}$env(MACRO_LIB_FILES)

set dont_use {}
set list_file [open $env(DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    lappend dont_use $line
  }
}
close $list_file
if {![llength $dont_use]} {
  error "synth.tcl: $env(DONT_USE_FILE) lists no cell"
}
set_dont_use $dont_use

# Every flop must have a scan twin for the layout's swap, so the flops and
# latches without one are barred. The scan flops are barred as well, because
# the swap brings them in and a scan flop used as a mux would hold SE apart
# from scan_en.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set_dont_use {SDFHx* SDFLx*}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and none is merged, so that the
# sign-off RTL check and the equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FLOW)

# An always-enabled gate would otherwise be removed.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cell_usage.rpt
report_checks -path_count 20    > $out_dir/timing.rpt
report_check_types -violators   > $out_dir/electrical.rpt

write_netlist $out_dir/$top.v
