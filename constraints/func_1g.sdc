# ============================================================================
# func_1g.sdc : functional mode at 1 GHz
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/grade_1g.sdc
source $constraints/func.sdc
