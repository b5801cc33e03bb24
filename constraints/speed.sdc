# ============================================================================
# speed.sdc : core clock period and port budgets of the speed grade
# ============================================================================

# Times are in ps. These are the 850 MHz values of releases 1.0 to 1.2. A
# grade's mode file sets its own values first, and those stand. The defaults
# are set in the caller's scope, which leaves no loop variable behind.
apply {{defaults} {
  foreach {name value} $defaults {
    upvar 1 $name variable
    if {![info exists variable]} {
      set variable $value
    }
  }
}} {
  clk_period      1176
  crossing_bound  1176
  core_budget     590
  header_budget   470
  pass_budget     640
  scan_budget     470
}
