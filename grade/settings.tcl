# ============================================================================
# settings.tcl : layout settings of the 1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade keeps release 1.0's outline and pins, so its utilization is what
# that outline gives, and the plan check records it.
set grade_outline_fixed 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# At 1 GHz the static drop of release 1.0's grid is 13.1 mV at the
# next-ticket macro, over the block's share of 12.6 mV. Its current reaches
# the M7 and M9 columns along the M6 straps, so these are wider, and dense M5
# straps over both counter macros join their M4 pins to M6 at short range.
set m6_strap_width       0.416
set macro_m5_strap_cells {fakeregfile_128x64}
set macro_m5_strap_pitch 0.54

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pass-through has a whole cycle from stage 1 to stage 2 across the die,
# but only 455 ps from pt_in_data and to pt_out_data. Left free, the placer
# drew each stage towards the middle, 39 to 108 ps short at placement, so
# each stage is held to a strip along its pins.
set unit_regions {
  passthru_in  {u_passthru.stage1_*} {pins pt_in_*  12}
  passthru_out {u_passthru.stage2_*} {pins pt_out_* 12}
}
