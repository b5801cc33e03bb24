# ============================================================================
# a125w.tcl : trial floorplan, aspect 1.25 with 12 um channels, now-serving west
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

set compact_die_aspect 1.25
set bank_channel       12.0
set next_ticket_site   north_west
set now_serving_site   south_west
set stream_pin_gap     0.0
