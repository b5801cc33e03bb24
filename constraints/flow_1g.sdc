# ============================================================================
# flow_1g.sdc : synthesis and layout constraints at 1 GHz
# ============================================================================

source [file dirname [info script]]/grade_1g.sdc
source [file dirname [info script]]/flow.sdc
