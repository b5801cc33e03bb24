# ============================================================================
# liberty_flat.tcl : flat port timing of the final layout
# ============================================================================

set here [file dirname [info script]]
source $here/kit_liberty.tcl
source $here/port_timing.tcl

set final_odb   [env_or FINAL_ODB build/flow/6_final.odb]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
set out_dir     [env_or OUT_DIR .]
set corner      [env_or CORNER ss]
set port_file   [env_or PORT_LIST $here/ports.txt]
set tag         [string toupper $corner]
set top         hlb
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Layout, kit Liberty and parasitics
# ----------------------------------------------------------------------------

read_db $final_odb
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
lassign [used_flavours [dict keys $masters]] flavours macros
puts "cells used: flavours $flavours, macros $macros"
foreach file [kit_liberty_files $tag $flavours $macros] {
  read_liberty $file
}
read_spef $handoff_dir/$top.spef

set constraints $out_dir/flat_constraints_$corner.sdc
zero_budget_constraints $handoff_dir/${top}_func_$corner.sdc $constraints 1
read_sdc $constraints

# ----------------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------------

set output [open $out_dir/flat_arcs_$corner.tsv w]
puts $output "# flat $final_odb parasitics $handoff_dir/$top.spef corner $tag"
foreach port [read_port_list $port_file] {
  foreach line [port_arcs $port] {
    puts $output $line
  }
}
close $output
puts "wrote $out_dir/flat_arcs_$corner.tsv"
