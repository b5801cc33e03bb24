# ============================================================================
# func_1g.sdc : functional mode at 1 GHz
# ============================================================================

source [file dirname [info script]]/grade_1g.sdc
source [file dirname [info script]]/func.sdc
