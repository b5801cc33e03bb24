# ============================================================================
# grade_1g.sdc : core clock period and port budgets at 1 GHz
# ============================================================================

# Times are in ps. Each budget keeps its share of the 850 MHz period, rounded
# up. Scan ports on clk keep the tester's share of 4 ns in 10 ns.
set clk_period      1000
set crossing_bound  1000
set core_budget     502
set header_budget   400
set pass_budget     545
set scan_budget     400
