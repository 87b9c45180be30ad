# Final timing with each corner's parasitics

# Read the extracted parasitics once for each corner
# The stock report reads them once for every corner, which leaves fast-corner hold a few
# ps away from a single-corner session.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst setup and hold slack of each corner
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "Final %s %s: worst slack %.1f ps at %s" $corner \
      [expr { $delay == "max" ? "setup" : "hold" }] $worst $endpoint]
  }
}
report_tns
report_tns -min

# Report the tree and the lanes
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] lanes.tcl]
report_lanes
