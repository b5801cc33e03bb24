# ============================================================================
# settings.tcl : layout settings of the 1 GHz low-power release
# ============================================================================

# The release keeps every setting of the 1 GHz grade and adds its own.
source [file join [file dirname [file normalize [info script]]] .. grade settings.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# After the first hold repair the full route left two gcells two tracks
# over capacity in the 9.6 um gap between the now-serving macro and the bank
# row, where M2, M4 and M6 were already 14 to 15 of 15 tracks full. The
# macro sits two grid steps, 4.32 um, lower, which widens that gap to
# 13.9 um. One step also routed clean, but its final layout missed setup by
# 17 ps, which the ECO stage did not repair.
set now_serving_drop 4.32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder left to itself aimed at 33 ps on the register pins and
# drove most leaves with a BUFx12f. An aim of 45 ps at SS, a quarter
# under the limit, lets cells of x4 to x8 drive the leaves, which cuts the
# internal power of the tree while its wire and pins stay the same.
set cts_max_slew     45
set cts_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Each memory clock pin has a gate of its own. Clocked from the leaf, the
# gate made the pin about 28 ps later at SS, and the macro inputs needed
# 555 more hold cells, so the gate is clocked one buffer earlier. A BUFx6f
# after it keeps the pin at 45 ps at SS, where a BUFx4 gave 65 ps.
set memory_clock_gates 1
set memory_gate_clock  early
set memory_gate_buffer BUFx6f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Hops between flops of one leaf need no hold cells, so the chains are
# stitched again by leaf once the tree stands.
set scan_reorder 1

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Only the swap by slack runs. The nets of resized cells are routed again,
# and on release 2.0's database their new wires took up to 39 ps of setup
# and some slew from cells sized to a 15 ps margin, which the ECO stage
# then missed. The stage keeps 40 ps of setup and a fifth of each slew and
# capacitance limit in hand, and hold keeps the clock stage's margin.
set recover_power_share  0
set recover_swap         1
set recover_setup_margin 40
set recover_hold_margin  10
set recover_slew_margin  20
