# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# SDC is read again before the repair that the flow's own step would otherwise make against the ideal budgets.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
