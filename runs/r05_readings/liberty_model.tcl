# ============================================================================
# liberty_model.tcl : port timing of the block's Liberty model
# ============================================================================

set here [file dirname [info script]]
source $here/kit_liberty.tcl
source $here/port_timing.tcl

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set out_dir     [env_or OUT_DIR .]
set corner      [env_or CORNER ss]
set port_file   [env_or PORT_LIST $here/ports.txt]
set model       [env_or MODEL_LIB $handoff_dir/hlb_$corner.lib]
set derated     [env_or MODEL_DERATES 1]
set tag         [string toupper $corner]
set top         hlb
set run_name    [expr {$derated ? "model" : "model_nominal"}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Model in a wrapper
# ----------------------------------------------------------------------------

# The wrapper carries the block's ports, taken from the hand-off netlist,
# straight to one instance of the model.
set handle [open $handoff_dir/${top}_sim.v]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $names] > 0} {
    break
  }
}
close $handle
if {[llength $names] == 0} {
  error "no ports in $handoff_dir/${top}_sim.v"
}
set wrapper $out_dir/model_wrapper.v
set output [open $wrapper w]
puts $output "module ${top}_model_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $top u_$top ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $output "endmodule"
close $output

# The kit buffer library serves the driving cell of the constraints.
read_liberty [lindex [kit_liberty_files $tag R {}] 1]
read_liberty $model
read_verilog $wrapper
link_design ${top}_model_top

# The hand-off derates are kept, as at the top level, unless MODEL_DERATES
# is 0. The model's delay arcs carry no derate of their own.
set constraints $out_dir/${run_name}_constraints_$corner.sdc
zero_budget_constraints $handoff_dir/${top}_func_$corner.sdc $constraints $derated
read_sdc $constraints

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

set output [open $out_dir/${run_name}_arcs_$corner.tsv w]
puts $output "# model $model corner $tag derates $derated"
foreach port [read_port_list $port_file] {
  foreach line [port_arcs $port] {
    puts $output $line
  }
}
close $output
puts "wrote $out_dir/${run_name}_arcs_$corner.tsv"
