# ============================================================================
# shift_1g.sdc : scan shift mode of the 1 GHz grade
# ============================================================================

source [file dirname [info script]]/grade_1g.sdc
source [file dirname [info script]]/shift.sdc
