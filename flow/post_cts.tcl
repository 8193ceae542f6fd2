# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(PBD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
