# ============================================================================
# settings.tcl : layout settings of the 1 GHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grade keeps release 1.0's outline and pins, so its utilization is what
# that outline gives, and the plan check records it.
set grade_outline_fixed 1
