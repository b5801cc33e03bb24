# ============================================================================
# pnr_options.tcl : options that only laypnr takes
# ============================================================================

# Sourced by flow/settings.tcl when the make include names it. Without it
# the layout scripts run with OpenROAD's options alone.

# extract_parasitics: extraction for timing, with coupling folded to ground
set extract_timing_options {-for_timing}

# repair_timing in the ECO stage: setup repair changes few cells at a time,
# and hold repair pads only the ends under the target, not every end near
# it, so that an ECO touches few cells.
set setup_repair_options {-few_cells}
set hold_repair_options  {-hold_missed_only}
