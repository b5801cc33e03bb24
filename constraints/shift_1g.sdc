# ============================================================================
# shift_1g.sdc : scan shift mode of the 1 GHz grade
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/grade_1g.sdc
source $constraints/shift.sdc
