# ============================================================================
# flow_1g.sdc : synthesis and layout constraints at 1 GHz
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/grade_1g.sdc
source $constraints/flow.sdc
