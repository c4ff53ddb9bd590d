# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

repair_timing_helper
detailed_placement
