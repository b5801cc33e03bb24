# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set def_file   [env_or PICTURE_DEF   $build_dir/3_place.def]
set image_file [env_or PICTURE_IMAGE [file rootname $def_file].png]
set heat_map   [env_or PICTURE_HEAT  ""]
set width      [env_or PICTURE_WIDTH 1600]
set wires      [env_or PICTURE_WIRES true]

read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

set options {}
foreach {control visible} [list \
  Nets/Power              false \
  Nets/Ground             false \
  Nets/Signal             $wires \
  Nets/Clock              $wires \
  Misc/Instances/Names    false \
] {
  lappend options -display_option [list $control $visible]
}
if {$heat_map ne ""} {
  foreach {control visible} [list "Heat Maps/$heat_map" true] {
    lappend options -display_option [list $control $visible]
  }
}
save_image -width $width {*}$options $image_file
