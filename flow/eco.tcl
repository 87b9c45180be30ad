# Repair on the routed layout

source [file join [file dirname [info script]] lanes.tcl]
set block [ord::get_db_block]
set setup_margin 5.0
set hold_margin 2.0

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

# Report slack, slew and the lanes
proc report_eco { label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
      puts "ECO $label $corner [expr { $delay == "max" ? "setup" : "hold" }]: worst slack $worst ps"
    }
  }
  report_tns
  report_tns -min
  puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
report_eco "routed"
source $::env(TIMING_SDC)
report_lanes

# Change flavors only
# ASAP7 draws each cell alike in R, L and SL, so a flavor swap keeps every wire, where a
# new size or buffer would send the whole block through the detailed router again (about
# an hour here, since the router has no incremental mode).
set flavors {SL L R}
proc flavor_base { master } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor] } {
    return [list $base $flavor]
  }
  return {}
}
proc swap_flavor { inst flavor } {
  lassign [flavor_base [[$inst getMaster] getName]] base
  swap_cell $inst $base$flavor
}
proc next_flavor { inst step } {
  set parts [flavor_base [[$inst getMaster] getName]]
  if { $parts == {} || [$inst isDoNotTouch] } {
    return ""
  }
  set index [expr { [lsearch -exact $::flavors [lindex $parts 1]] + $step }]
  return [expr { $index >= 0 && $index < 3 ? [lindex $::flavors $index] : "" }]
}
proc worst_slack { inst delay } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin [expr { $delay == "max" ? "slack_max" : "slack_min" }]]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Open the global router's incremental mode
# Every swapMaster reports its cell's nets to the global router, which crashes unless its
# incremental mode is open (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental

# Record each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by flavor
# The wdclk clocks are deleted while repair runs, because with both corners loaded their
# latency mixes the corners and shows false misses at the lane outputs.
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose

# Repair hold by flavor
# Each cell on a failing hold path moves to a slower flavor (SL to L to R) while the setup
# slack through it stays above the margin.
set hold_swaps 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
  puts "ECO hold pass $pass: [llength $paths] endpoints under $hold_margin ps"
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" || [catch { get_property $pin instance } cell] } {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if { $inst == "NULL" || [[$inst getMaster] isSequential] || [string match "ICG*" [[$inst getMaster] getName]] } {
        continue
      }
      set flavor [next_flavor $inst 1]
      if { $flavor == "" } {
        continue
      }
      set master [[$inst getMaster] getName]
      set hold_before [worst_slack $inst min]
      swap_flavor $inst $flavor
      if { [worst_slack $inst max] < $setup_margin || [worst_slack $inst min] <= $hold_before } {
        swap_cell $inst $master
      } else {
        incr swapped
      }
    }
  }
  incr hold_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}
puts "ECO: $hold_swaps cells moved to a slower flavor for hold"

# Repair slew by flavor
# Each driver of a pin over its limit moves to a faster flavor while hold stays above the margin.
set slew_swaps 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] || [get_pins -quiet $pin_name] == "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
    if { [catch { get_property $driver instance } cell] } {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if { $inst == "NULL" } {
      continue
    }
    set flavor [next_flavor $inst -1]
    if { $flavor == "" } {
      continue
    }
    set master [[$inst getMaster] getName]
    swap_flavor $inst $flavor
    if { [worst_slack $inst min] < $hold_margin } {
      swap_cell $inst $master
    } else {
      incr slew_swaps
    }
  }
}
puts "ECO: $slew_swaps drivers moved to a faster flavor for slew"
source $::env(TIMING_SDC)

# Choose each lane's wdclk flavors on the routed wires
# The inverter and port buffer keep their sizes, and each tries the three flavors.
lane_measure_mode 1
foreach position {0 1} {
  foreach lane {0 1 2 3} {
    set cell [lindex [wdclk_stage $lane] $position]
    set best ""
    foreach flavor $flavors {
      swap_flavor $cell $flavor
      set worst [tcl::mathfunc::min {*}[dict values [measure_lane $lane]]]
      if { $best == "" || $worst > [lindex $best 1] } {
        set best [list $flavor $worst]
      }
    }
    swap_flavor $cell [lindex $best 0]
  }
}
lane_measure_mode 0
report_lanes

# Check that every change kept its layout
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 981 "ECO added $name, which has no wires."
  }
  set before [dict get $masters $name]
  if { $master != $before } {
    if { [lindex [flavor_base $master] 0] != [lindex [flavor_base $before] 0] } {
      utl::error FLW 982 "ECO changed $name from $before to $master, which has another layout."
    }
    incr changed
  }
}
puts "ECO: $changed cells changed flavor, [llength [$block getInsts]] cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
report_eco "repaired"
source $::env(TIMING_SDC)
