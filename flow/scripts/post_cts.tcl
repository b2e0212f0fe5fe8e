# The port budgets count from the mean clock arrival at the registers, which
# is known once the tree is built, so the constraints are read again here and
# timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
repair_timing_helper
detailed_placement
