# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the SDC is read again
# before timing repair. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# REPAIR
repair_timing_helper
detailed_placement
check_placement
