# ============================================================================
# power_grid.tcl : rails, straps, M8 and M9 mesh, macro hookup
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset

# M8 straps midway between M6 pairs
set m8_offset  [expr {$m6_strap_offset + ($m6_strap_pitch + $m6_strap_width + $m6_strap_spacing) / 2}]
set m8_spacing [expr {$m6_strap_pitch - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width \
  -spacing $m8_spacing -pitch $mesh_pitch -offset $m8_offset

# An M7 strap runs centred under each M9 strap. A via stack from M6 straight
# to M9 leaves M7 pads as wide as the M9 strap, over the deck's 0.64 um limit
# for vertical M7, so M6 reaches the mesh through these narrow straps.
set m7_spacing [expr {$mesh_width + $mesh_spacing - $m7_strap_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing $m7_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays from V6 up break the deck's cut spacing (45 nm on
# V6), so every connection above M6 gets a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' M4 supply straps join the core's M5 straps that cross them.
set strapped_macros {}
if {$macro_m5_strap_pitch ne ""} {
  set strapped_macros $macro_m5_strap_cells
}
define_pdn_grid -name macros -macro \
  -cells [lmap cell $macro_cells {expr {$cell in $strapped_macros ? [continue] : $cell}}] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

# Macros whose current crowds the core's sparse M5 straps get their own
# dense M5 straps, which join their M4 pins below and the core's M6 above.
if {[llength $strapped_macros]} {
  define_pdn_grid -name strapped_macros -macro -cells $strapped_macros \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid strapped_macros -layer M5 -width $m5_strap_width \
    -spacing $m5_strap_spacing -pitch $macro_m5_strap_pitch -offset $macro_m5_strap_offset
  add_pdn_connect -grid strapped_macros -layers {M4 M5}
  add_pdn_connect -grid strapped_macros -layers {M5 M6}
}

pdngen
