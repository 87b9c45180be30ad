# Repair on the routed layout

source [file join [file dirname [info script]] lanes.tcl]
set block [ord::get_db_block]
set hold_cells [get_lib_cells HB*xp67_ASAP7*]

# Time with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report slack and slew
proc report_eco { label } {
  puts "ECO $label"
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst "none"
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set worst [get_property $path slack]
      }
      puts [format "ECO %s %s %s: worst slack %s ps" $label $corner \
        [expr { $delay == "max" ? "setup" : "hold" }] [format %.1f $worst]]
    }
  }
  report_tns
  report_tns -min
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_eco "routed"
report_lanes

# Record each cell's master and place, and each net's pins
# After repair, every net whose pins changed and every net of a new, resized or moved cell
# loses its wires and is routed again.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair slew, setup and hold with the lane outputs out of timing
# In a session with both corners loaded, the wdclk clocks show false misses that repair
# would chase, so they are deleted while it runs. Buffer removal is skipped, so that every
# net that repair changes still exists to be routed again.
global_route -start_incremental
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 -skip_buffer_removal -verbose
set_dont_use $hold_cells
source $::env(TIMING_SDC)

# Choose each lane's wdclk stage on the routed wires
choose_wdclk_stages 2

# Legalize new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] == [cell_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of every changed net
set changed_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [cell_state $inst] } {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net] } {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $cells_before] cells before, [llength [$block getInsts]] after, $changed_cells new, resized or moved; [dict size $dirty] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 12 -verbose 1
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}
global_connect
