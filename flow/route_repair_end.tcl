# Lanes and constraints after global-route repair

source [file join [file dirname [info script]] lanes.tcl]

# Recover power by flavor on the global routes
# The wdclk clocks are still deleted here, so the lane outputs show no false misses.
source [file join [file dirname [info script]] recover_flavors.tcl]
estimate_parasitics -global_routing
report_flavors "after global-route repair"
recover_flavor SL L $::env(SETUP_SLACK_MARGIN) 10 {estimate_parasitics -global_routing}
report_flavors "after recovery"

# Read the constraints again with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Return the wdclk cells of one width, from the sizes that the tree's choice tries
proc same_width_cells { position width } {
  set sizes [expr { $position == 0 ? {INVxp33 INVxp67 INVx1 INVx2 INVx3} : {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67} }]
  set cells {}
  foreach size $sizes {
    foreach flavor {R L SL} {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
      if { $master != "NULL" && [$master getWidth] == $width } {
        lappend cells [$master getName]
      }
    }
  }
  return $cells
}

# Choose each lane's wdclk stage among cells as wide as the placed ones
proc choose_wdclk_widths { } {
  lane_measure_mode 1
  foreach position {0 1} {
    foreach lane {0 1 2 3} {
      set cell [lindex [wdclk_stage $lane] $position]
      set best ""
      foreach candidate [same_width_cells $position [[$cell getMaster] getWidth]] {
        swap_cell $cell $candidate
        set worst [tcl::mathfunc::min {*}[dict values [measure_lane $lane]]]
        if { $best == "" || $worst > [lindex $best 1] } {
          set best [list $candidate $worst]
        }
      }
      swap_cell $cell [lindex $best 0]
    }
  }
  lane_measure_mode 0
}

# Choose each lane's wdclk stage on the global routes
# The tree's choice rests on placement parasitics, and after detailed routing only a flavor
# can change without routing the whole block again. The stage is chosen here from every
# size, legalized, and chosen once more among cells of the width that each then has, which
# legalizing leaves in place.
estimate_parasitics -global_routing
report_lanes
global_route -start_incremental
choose_wdclk_stages 1
detailed_placement
estimate_parasitics -global_routing
choose_wdclk_widths
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_lanes.rpt
estimate_parasitics -global_routing
report_lanes
