# Lane timing at one corner

# Load one corner only
# A generated clock's latency mixes the corners of a multi-corner session, so each corner
# is read in a session of its own. LANE_CORNER is slow or fast, LANE_DB the database and
# LANE_SPEF its extracted parasitics (placement estimates when empty).
set corner $::env(LANE_CORNER)
set libraries [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(LANE_DB)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
if { [info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) != "" } {
  read_spef $::env(LANE_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Report each lane's worst slack and its data-to-wdclk skew
# Setup compares the latest data with the earliest wdclk, hold the reverse, both inside
# the 40 ps window less 8 ps of uncertainty. The skew range follows from the two slacks.
puts "Lane timing at the $corner corner ($::env(LANE_DB))"
puts [format "%-5s %10s %10s %12s %12s" lane setup_ps hold_ps skew_min_ps skew_max_ps]
set failed 0
foreach lane {0 1 2 3} {
  set ports [get_ports "lane${lane}_data*"]
  set setup [get_property [find_timing_paths -to $ports -path_delay max] slack]
  set hold [get_property [find_timing_paths -to $ports -path_delay min] slack]
  puts [format "%-5d %10.1f %10.1f %12.1f %12.1f" $lane $setup $hold \
    [expr { $hold - 32.0 }] [expr { 32.0 - $setup }]]
  if { $setup < 0 || $hold < 0 } {
    incr failed
  }
}
report_checks -to [get_ports lane0_data*] -path_delay max -format full_clock_expanded -digits 1
report_checks -to [get_ports lane0_data*] -path_delay min -format full_clock_expanded -digits 1
puts "$failed lanes outside their window at the $corner corner"
