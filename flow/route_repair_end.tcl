# Constraints after global-route repair

# Read the constraints again with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
