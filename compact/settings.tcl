# ============================================================================
# settings.tcl : layout settings of the compact derivative
# ============================================================================

# The derivative keeps every setting of release 2.1 and changes its outline.
source [file join [file dirname [file normalize [info script]]] .. lowpower settings.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set grade_outline_fixed 0
set compact_outline     1

# Die area limit of the specification, and the aspect aimed at
set compact_die_area    38000.0
set compact_die_aspect  1.25

# Aspect range of the specification, width over height
set compact_die_aspect_range {1.05 1.30}

# Pins keep release 1.2's edges, layers and order along each edge, at the
# main product's pitch per layer
set plan_pin_order      views/hlb_pin_order.txt
set plan_pin_pitch      0.3

set bank_channel        12.0
set taller_band         north

# Counter macro sites: strip, north_west, south_west, south_east or south_centre
set next_ticket_site    north_west
set now_serving_site    south_west

# Gap in um between the bank row's edge and the first header stream pin. At
# none, the last header pin and the first pass-through pin on M4 stood
# 0.144 um apart.
set stream_pin_gap      0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# On release 2.1's grid of 18 by 16.2 um the smaller bands and strips held
# 48 spare clusters, 0.89% of the instances. A pitch of 16.2 um east-west
# brings them to about 1%.
set spare_pitch_x 16.2

# ----------------------------------------------------------------------------
# Routing, finish, recovery and ECO
# ----------------------------------------------------------------------------

# The stages after the clock tree time the port budgets as the sign-off
# does, on the wired tree, and the recovery stage reads its figures through
# report commands.
set port_timing_parasitics_first 1
set recover_public_commands      1

# The hold repairs on the global routes padded ends that already had 5 to
# 30 ps, of which the denser layout has five times as many as release 2.1,
# and the layout signed off at +9.8 ps of hold with 8,847 hold buffers. Each
# full global route moves the clock arrivals by about 9 ps, so only the ends
# under a margin of 10 ps are repaired, and the ECO repairs the rest.
set route_hold_missed_only 1
set route_hold_margin      10

# Resizing 10,153 cells routed 18,844 nets again, and at channel 2's south
# mouth, where M6 is 85% used, the detailed route swung between 68 and 110
# violations until the stage stopped. Threshold swaps alone move no pin and
# route no net again.
set recover_resize 0
