# Timing after the clock tree

# Bring the roots to the pins
source [file join [file dirname [info script]] clock_roots.tcl]

# Time with the built tree
# The port budgets count from the mean clock arrival, which the constraints read from the
# tree once clock_tree_built is set. They are read once the wires of the moved root buffers are estimated, and again once the
# gates hang, since both move the register whose clock arrives nearest the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TIMING_SDC)
source [file join [file dirname [info script]] lanes.tcl]

# Hang the clock gates on the tree
source [file join [file dirname [info script]] clock_gates.tcl]
estimate_parasitics -placement
source $::env(TIMING_SDC)

# Keep the lanes out of repair
# The wdclk stage is matched to the data after repair, so no cell or net between the lane
# gate and the pins may change. The launch flops themselves stay free, because hold repair
# must be able to buffer their inputs, and a kept load stops it (RSZ-3009).
foreach lane {0 1 2 3} {
  set kept 0
  foreach cell [lane_cells $lane] {
    $cell setDoNotTouch 1
    incr kept
  }
  foreach net [lane_nets $lane] {
    $net setDoNotTouch 1
  }
  puts "Lane $lane: $kept cells kept"
}

# Repair setup and hold at both corners
# The wdclk clocks are deleted during repair, which leaves the lane outputs unconstrained.
# In a multi-corner session their generated clocks show false misses that repair would
# keep chasing.
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
estimate_parasitics -placement
repair_timing_helper -setup

# Recover power by flavor
# This runs once the gates hang on the tree, so every enable path is timed against its gate's
# real clock arrival and none is slowed against an ideal edge.
source [file join [file dirname [info script]] recover_flavors.tcl]
report_flavors "after setup repair"
recover_flavor SL L $::env(SETUP_SLACK_MARGIN) 10 {estimate_parasitics -placement}
report_flavors "after recovery"

# Repair hold with the delay cells
# The platform bars the HB delay cells with every other xp cell, and in run 9 hold repair
# built chains of buffers instead (4,175 in all). They are freed for hold repair only.
# The tree repairs hold only to zero. Global routing and the routed layout repair the rest
# to the hold target with better parasitics, so no buffer is placed for a margin that the
# routed wires may not need.
set hold_cells [get_lib_cells HB*xp67_ASAP7*]
unset_dont_use $hold_cells
set route_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $route_hold_margin
set_dont_use $hold_cells
source $::env(TIMING_SDC)
detailed_placement

# Balance each lane's wdclk stage against its data
# A swapped cell can move when it is legalized, so the choice is made again once on the
# legal placement.
foreach rounds {2 1} {
  estimate_parasitics -placement
  choose_wdclk_stages $rounds
  detailed_placement
}
check_placement -verbose
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] clock_names.tcl]
estimate_parasitics -placement

# Report the tree and the lanes
source [file join [file dirname [info script]] clock_report.tcl]
report_lanes
report_tns
report_wns
report_worst_slack -min
