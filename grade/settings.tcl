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
