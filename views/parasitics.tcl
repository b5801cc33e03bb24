# ============================================================================
# parasitics.tcl : hand-off SPEF of the final layout
# ============================================================================

# OpenROAD reads the layout as DEF with the kit's LEF. The router's own
# extraction of this layout gave 7% more capacitance than OpenRCX, which
# sign-off uses, so this step runs in OpenROAD.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $threads

set views_dir [env_or VIEWS_DIR build/handoff]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/[env_or VIEWS_STAGE 6_final].def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The Liberty file only sets the units of the kit's via resistances. The
# rules have one model, which serves the slow and the fast corner alike.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$top.spef
