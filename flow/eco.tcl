# Repair on the routed layout

source [file join [file dirname [info script]] lanes.tcl]
set block [ord::get_db_block]
# The flavor steps work to 6 ps of setup and hold slack. The sizing step, whose detailed
# route goes over the whole block, runs only for what they leave under 5.5 ps: in a trial
# on run 18's routed layout, flavors left hold at 5.5 ps (two endpoints a few hundredths
# under it), and two hold buffers then sent the block through the router for four nets.
# Release 1.2's sign-off read hold 0.4 ps under this repair's own figure, against the
# +5 ps target.
set setup_margin 6.0
set hold_margin 6.0
set sizing_margin 5.5

# Time with the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patch wires from the database that it runs on, and
# this one goes on to GDS. In run 10 that left 14,578 M2 minimum-area and 12,193 V1
# enclosure markers at sign-off.
set spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
exec env DATABASE=$::env(RESULTS_DIR)/5_2_route.odb SPEF=$spef openroad -exit -no_init \
  -threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }] [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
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
set ::flavors {SL L R}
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
proc flavor_step { inst step } {
  set parts [flavor_base [[$inst getMaster] getName]]
  if { $parts == {} } {
    return ""
  }
  set index [expr { [lsearch -exact $::flavors [lindex $parts 1]] + $step }]
  return [expr { $index >= 0 && $index < 3 ? [lindex $::flavors $index] : "" }]
}
proc next_flavor { inst step } {
  if { [$inst isDoNotTouch] } {
    return ""
  }
  return [flavor_step $inst $step]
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

# Return the worst hold slack over a cell's input or output pins
proc pin_min_slack { inst direction } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==$direction"] {
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Record the routed nets
set wired {}
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    lappend wired $net
  }
}

# Record each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Return the cells that drive the pins of timing paths, read before any swap frees the paths
# The cells are database instances: the database escapes the brackets of a flop's name,
# so a lookup by the timer's name finds no flop.
proc path_cells { paths } {
  set cells {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if { [get_property $pin direction] == "output" && $cell != "" } {
        lappend names [sta::sta_to_db_inst $cell]
      }
    }
    lappend cells $names
  }
  return $cells
}

# Repair setup by flavor
# Each cell on a failing setup path moves to a faster flavor (R to L to SL) while the hold
# slack through it stays above the margin. The wdclk clocks are deleted while repair runs,
# because with both corners loaded their latency mixes the corners and shows false misses
# at the lane outputs. The resizer's own flavor swap is not used: the global router follows
# its swaps, and in run 10 the nets that it touched lost their detailed wires.
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
proc repair_setup_flavors { } {
  upvar 1 setup_margin setup_margin hold_margin hold_margin
  set setup_swaps 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1]
    puts "ECO setup pass $pass: [llength $paths] endpoints under $setup_margin ps"
    set swapped 0
    foreach names [path_cells $paths] {
      foreach inst $names {
        if { $inst == "NULL" || [[$inst getMaster] isSequential] || [string match "ICG*" [[$inst getMaster] getName]] } {
          continue
        }
        set flavor [next_flavor $inst -1]
        if { $flavor == "" } {
          continue
        }
        set master [[$inst getMaster] getName]
        set setup_before [worst_slack $inst max]
        swap_flavor $inst $flavor
        if { [worst_slack $inst min] < $hold_margin || [worst_slack $inst max] <= $setup_before } {
          swap_cell $inst $master
        } else {
          incr swapped
        }
      }
    }
    incr setup_swaps $swapped
    if { $swapped == 0 } {
      break
    }
  }
  return $setup_swaps
}
set setup_swaps [repair_setup_flavors]
puts "ECO: $setup_swaps cells moved to a faster flavor for setup"

# Repair hold by flavor
# Each cell on a failing hold path moves to a slower flavor (SL to L to R) while the setup
# slack through it stays above the margin. The launch flop counts too, since a flop that
# drives the next one's D directly has no other cell on the path: in run 10 the worst hold
# at FF (+0.3 ps, u_channel1/u_commit mask_data to data_write_data) was such a path, and
# no cell could change. The lanes' launch flops are left to the lane balancing below.
proc repair_hold_flavors { } {
  upvar 1 setup_margin setup_margin hold_margin hold_margin
  set hold_swaps 0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
    puts "ECO hold pass $pass: [llength $paths] endpoints under $hold_margin ps"

    set swapped 0
    foreach names [path_cells $paths] {
      set position 0
      foreach inst $names {
        set name [$inst getName]
        set launch [expr { $position == 0 }]
        incr position
        if { $inst == "NULL" || [string match "ICG*" [[$inst getMaster] getName]] } {
          continue
        }
        if { [[$inst getMaster] isSequential] && (!$launch || [string match "u_lane*" $name]) } {
          continue
        }
        set flavor [next_flavor $inst 1]
        if { $flavor == "" } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [[$inst getMaster] isSequential] } {
          # A flop's own D and SI keep their hold, and its outputs gain
          set inputs_before [pin_min_slack $inst input]
          set outputs_before [pin_min_slack $inst output]
          swap_flavor $inst $flavor
          set kept [expr { [pin_min_slack $inst input] >= min($inputs_before, $hold_margin) \
            && [pin_min_slack $inst output] > $outputs_before }]
        } else {
          set hold_before [worst_slack $inst min]
          swap_flavor $inst $flavor
          set kept [expr { [worst_slack $inst min] > $hold_before }]
        }
        if { [worst_slack $inst max] < $setup_margin || !$kept } {
          swap_cell $inst $master
        } else {
          incr swapped
          puts "ECO hold: $name $master -> $flavor"
        }
      }
    }
    incr hold_swaps $swapped
    if { $swapped == 0 } {
      break
    }
  }
  return $hold_swaps
}
set hold_swaps [repair_hold_flavors]
puts "ECO: $hold_swaps cells moved to a slower flavor for hold"

# Recover power by flavor
source [file join [file dirname [info script]] recover_flavors.tcl]
report_flavors "routed"
set refresh "foreach corner {slow fast} { read_spef -corner \$corner $spef }"
recover_flavor SL L $setup_margin 8 $refresh
recover_flavor L R $setup_margin 8 $refresh
report_flavors "after recovery"

# Repair setup by flavor again
# Recovery moves back only the cells of each endpoint's worst path, pass by pass, and stops
# after ten passes. In run 18's routed repair the LVT-to-RVT recovery ended with one
# endpoint still under the margin after moving two cells back in each of its last seven
# passes, and left -1.9 ps at SS, which sent the block to the sizing step and its
# detailed route.
puts "ECO: [repair_setup_flavors] cells moved to a faster flavor for setup after recovery"
puts "ECO: [repair_hold_flavors] cells moved to a slower flavor for hold after recovery"

# Repair slew by flavor
# Each driver of a pin over its limit moves to a faster flavor while hold stays above the margin.
set slew_swaps 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_pins 0
foreach line [split $text \n] {
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] || [get_pins -quiet $pin_name] == "" } {
    continue
  }
  incr slew_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if { $cell == "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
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
if { $slew_pins == 0 && [sta::max_slew_violation_count] > 0 } {
  puts [join [lrange [split $text \n] 0 8] \n]
  utl::error FLW 983 "ECO read no pin from the slew report, which counts [sta::max_slew_violation_count] violations."
}
puts "ECO: $slew_pins pins over their slew limit, $slew_swaps drivers moved to a faster flavor"
source $::env(TIMING_SDC)

# Choose each lane's wdclk flavors on the routed wires
# The inverter and port buffer keep their sizes, and each tries the three flavors.
proc choose_wdclk_flavors { } {
  foreach position {0 1} {
    foreach lane {0 1 2 3} {
      set cell [lindex [wdclk_stage $lane] $position]
      set best ""
      foreach flavor $::flavors {
        swap_flavor $cell $flavor
        set worst [tcl::mathfunc::min {*}[dict values [measure_lane $lane]]]
        if { $best == "" || $worst > [lindex $best 1] } {
          set best [list $flavor $worst]
        }
      }
      swap_flavor $cell [lindex $best 0]
    }
  }
}

# Return the launch flop and cells of one lane data pin
proc bit_cells { port } {
  set inst [net_driver [[[ord::get_db_block] findBTerm $port] getNet]]
  set cells {}
  while { $inst != "NULL" } {
    lappend cells $inst
    if { [$inst findITerm QN] != "NULL" } {
      break
    }
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $cells
}

# Return a lane's worst window slack, its side and corner, and the data pin that sets it
proc lane_limit { lane } {
  set slacks [measure_lane $lane]
  set key [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
  lassign [split $key _] side corner
  set path [find_timing_paths -to [get_ports "lane${lane}_data*"] -corner $corner \
    -path_delay [expr { $side == "setup" ? "max" : "min" }] -group_path_count 1]
  return [list [dict get $slacks $key] $side [get_full_name [get_property $path endpoint]]]
}

# Balance the data bits of each lane by flavor
# The bit that limits the lane moves one flavor faster when setup limits and one slower when
# hold limits, one cell at a time from the pin back to its launch flop, while the lane's
# worst window slack grows or the limit passes to another bit. Each lane takes at most 120 steps:
# in run 12 lane 3 used all 40 of the earlier limit and ended 3.5 ps inside its window.
proc balance_lane_bits { target steps } {
  foreach lane {0 1 2 3} {
    set swaps 0
    for { set step 0 } { $step < $steps } { incr step } {
      lassign [lane_limit $lane] worst side port
      if { $worst >= $target } {
        break
      }
      set moved 0
      foreach cell [bit_cells $port] {
        set flavor [flavor_step $cell [expr { $side == "setup" ? -1 : 1 }]]
        if { $flavor == "" } {
          continue
        }
        set master [[$cell getMaster] getName]
        swap_flavor $cell $flavor
        lassign [lane_limit $lane] new_worst new_side new_port
        if { $new_worst > $worst + 0.05 || ($new_worst > $worst - 0.05 && $new_port != $port) } {
          set moved 1
          incr swaps
          break
        }
        swap_cell $cell $master
      }
      if { !$moved } {
        break
      }
    }
    puts [format "ECO lane %d: %d data cells changed flavor, worst window slack %.1f ps" $lane $swaps [lindex [lane_limit $lane] 0]]
  }
}

lane_measure_mode 1
choose_wdclk_flavors
balance_lane_bits 6.0 120
choose_wdclk_flavors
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

# Check that every routed net keeps its wires
set open 0
foreach net $wired {
  if { [$net getWire] == "NULL" } {
    puts "ECO: [$net getName] lost its wires"
    incr open
  }
}
if { $open > 0 } {
  utl::error FLW 984 "ECO left $open of [llength $wired] routed nets without wires."
}
puts "ECO: [llength $wired] routed nets keep their wires"
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
report_eco "repaired"
source $::env(TIMING_SDC)

# Repair what the flavors left by sizing and buffering
# A miss that no flavor clears is repaired by the resizer on the extracted parasitics. Cells
# that it does not change are locked while the new ones are legalized, global route gives
# the changed nets new guides, the detailed router routes the whole block again, and the
# flavor steps run once more on the new wires. New nets are timed without wire during
# repair, which makes a new hold buffer read faster than routed and a setup path read slower
# by the same wire.
proc worst_slack_of { delay } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
}
foreach lane {0 1 2 3} {
  delete_generated_clock [get_clocks wdclk$lane]
}
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
puts [format "ECO sizing: worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

# Trim the hold buffers that no corner needs on the routed wires
# Global route and the tree repair hold with estimated wires, each buffer adding 15 to 45 ps
# at FF to a path that may lack only a few. On run 19's routed layout 510 of its 4,607 hold
# buffers served endpoints that kept 5 ps of hold at SS and FF with every hold buffer
# bypassed (309 of them global route's BUFx2 on scan inputs), and the share of hold buffers
# that no corner needs is held to 5%. This step reads hold on the extracted wires and takes
# out each hold buffer whose every endpoint keeps LIMIT ps at both corners without it.
#
# The slack of an endpoint without a buffer is the slack of its worst path through the
# buffer less the buffer's delay on that path, read at each corner. Paths that miss the
# buffer keep their slack. Buffers are judged in one timing state, so each endpoint also
# carries the delay of every buffer already taken out ahead of it, as if all lay on one path.
# The removed buffer's input net then drives its loads, and the caller routes that net again.
# A buffer is kept when its driver's setup slack is under SETUP_LIMIT ps, since the driver
# takes on the loads, when its output drives more than MAX_LOADS pins or a port, or when no
# timed hold path runs through it at a corner (the lanes' paths, whose generated clocks the
# caller leaves out of a session with both corners).
#
# choose_hold_trim returns the buffers, and remove_hold_buffers takes them out (inside global
# route's incremental mode) and returns the nets to route again.
#
# In a trial on run 19's routed layout at 4 threads, the step chose 656 of the 4,607 buffers
# and took them out. The detailed route of their 654 nets then took 53 minutes over its
# first pass of the whole block (963 markers), and the session was killed for memory (26 GB,
# beside another flow run) in its second pass, so no layout has been routed with the step yet.

proc hold_buffer_names { block } {
  set names {}
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Return the delay through a buffer on a path, in the path's units, or "" off the path
proc path_buffer_delay { path input output } {
  set in_arrival ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if { $pin == $input } {
      set in_arrival [get_property $point arrival]
    } elseif { $pin == $output && $in_arrival != "" } {
      return [expr { [get_property $point arrival] - $in_arrival }]
    }
  }
  return ""
}

proc choose_hold_trim { limit setup_limit max_loads } {
  set block [ord::get_db_block]
  set names [hold_buffer_names $block]
  set removed_delay [dict create]
  set chosen {}
  set kept_setup 0
  set kept_loads 0
  set kept_hold 0
  foreach name $names {
    set inst [$block findInst $name]
    set input_pin [sta::find_pin $name/A]
    set output_pin [sta::find_pin $name/Y]
    if { $input_pin == "NULL" || $output_pin == "NULL" || $input_pin == "" || $output_pin == "" } {
      incr kept_loads
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if { $in_net == "NULL" || $out_net == "NULL" || [llength [$out_net getBTerms]] > 0 \
           || [llength [$out_net getITerms]] - 1 > $max_loads } {
      incr kept_loads
      continue
    }

    # The driver takes on the loads
    set driver_slack 1e9
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if { $pin != "NULL" && $pin != "" } {
          set slack [get_property $pin slack_max]
          if { $slack != "" && $slack < $driver_slack } {
            set driver_slack $slack
          }
        }
      }
    }
    if { $driver_slack < $setup_limit } {
      incr kept_setup
      continue
    }

    # Each endpoint through the buffer keeps the limit at both corners without it
    set input [get_full_name $input_pin]
    set output [get_full_name $output_pin]
    set ok 1
    set charge [dict create]
    foreach corner {slow fast} {
      set paths [find_timing_paths -corner $corner -path_delay min -through $output_pin \
                   -group_path_count 100000 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        set ok 0
        break
      }
      foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set delay [path_buffer_delay $path $input $output]
        if { $delay == "" } {
          set ok 0
          break
        }
        set before 0.0
        if { [dict exists $removed_delay $corner,$endpoint] } {
          set before [dict get $removed_delay $corner,$endpoint]
        }
        if { [get_property $path slack] - $delay - $before < $limit } {
          set ok 0
          break
        }
        dict set charge $corner,$endpoint [expr { $before + $delay }]
      }
      if { !$ok } {
        break
      }
    }
    if { !$ok } {
      incr kept_hold
      continue
    }
    dict for {key value} $charge {
      dict set removed_delay $key $value
    }
    lappend chosen $name
  }
  puts "Hold trim: [llength $chosen] of [llength $names] hold buffers chosen with $limit ps kept at SS and FF;\
    kept for hold $kept_hold, for the driver's setup $kept_setup, for their loads $kept_loads"
  return $chosen
}

# Take the chosen buffers out, and return the nets that drive their loads now
proc remove_hold_buffers { chosen } {
  set block [ord::get_db_block]
  # Each buffer's loads move to its input net, and the buffer and its output net go
  # The resizer's remove_buffers refused every one of them (RSZ-0097) in a trial on run 19's
  # routed layout, so the netlist is changed in the database, which the timer follows.
  set left [dict create]
  foreach name $chosen {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if { [[$iterm getInst] getName] != $name } {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set left [$in_net getName] 1
  }
  set gone 0
  foreach name $chosen {
    if { [$block findInst $name] == "NULL" } {
      incr gone
    }
  }
  puts "Hold trim: $gone hold buffers removed"
  if { $gone != [llength $chosen] } {
    utl::error FLW 986 "Hold trim removed $gone of the [llength $chosen] hold buffers it chose."
  }
  # A net that a later buffer of the same chain took out is gone
  set nets {}
  foreach name [dict keys $left] {
    if { [$block findNet $name] != "NULL" } {
      lappend nets $name
    }
  }
  return $nets
}

# Each buffer goes if every endpoint behind it keeps the hold margin and 2 ps more at SS and
# FF without it, the 2 ps standing for the new wire of the merged net. With half a picosecond
# (trial T4 on run 20's routed layout) the step took out 280 buffers, and the resizer then read
# 91 endpoints under the margin, against 54 without the trim.
set trim_chosen [choose_hold_trim [expr { $hold_margin + 2.0 }] [expr { $setup_margin + 10.0 }] 4]
set sizing [expr { $setup_worst < $sizing_margin || $hold_worst < $sizing_margin }]
if { $sizing || [llength $trim_chosen] > 0 } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  set trimmed_nets [remove_hold_buffers $trim_chosen]

  # Time hold again without the trimmed buffers
  # The trim reads each endpoint's slack less the buffer's own delay, but a hold buffer's slow
  # output edge also slows the cell that it drives, and that delay goes with the buffer. In run
  # 23 the trim took out hold8850, which drove scan_in[8]'s port buffer, on a reading of at
  # least 8 ps at SS and FF. Timed again without it (trial T9, on run 23's layout before its
  # second route) the path read 2.3 ps at FF, and after the second route 1.8 ps, under the 5 ps
  # target with no cell on the path that a flavor could slow. So hold is read again once the
  # buffers are out, and the resizer repairs what is under the margin before the route.
  set hold_trimmed [worst_slack_of min]
  puts [format "ECO sizing: worst hold %.1f ps without the trimmed buffers" $hold_trimmed]
  if { $hold_trimmed < $hold_margin } {
    set sizing 1
  }
  if { $sizing } {
    set hold_cells [get_lib_cells HB*xp67_ASAP7*]
    unset_dont_use $hold_cells
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    set_dont_use $hold_cells
  }

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
           && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      set moved [expr { $master != [[$inst getMaster] getName] || $location != [$inst getLocation] }]
      if { $moved } {
        incr resized
      }
    } else {
      incr added
    }
    if { !$moved } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $trimmed_nets {
    dict set touched $name [$block findNet $name]
  }
  puts "ECO sizing: $added cells added, $resized resized or moved, [dict size $touched] nets changed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # The sized layout before its detailed route
  write_db $::env(RESULTS_DIR)/5_3_eco_unrouted.odb

  # Route the whole block again from its guides
  # Four detailed routes of the changed nets alone, every other wire kept and the nets of the
  # changed cells' neighbours freed, stopped in their third pass with DRT-1231 on a flop pin
  # "without access point": run 18's sizing step, run 20's, and trials T4 and T5 on run 20's
  # routed layout. T4 and T5 then freed the nets around each named pin and routed again, and
  # neither second route ended (T4 was stopped, T5's machine was lost). The router's pin
  # access report had found access for every pin, and a probe of the kit's pin access on run
  # 20's routed database found access for both of run 20's pins; the cause was not found.
  # The first detailed route, of the same placements, never stopped so (runs 18 to 21). So every
  # signal net loses its wires and the router routes the whole block from the guides that
  # global route keeps in the database, with the flow's detailed-route iterations. This
  # takes about as long as the first detailed route, which ended clean in run 20 in 1 h 31 min
  # at 12 threads.
  if { ![grt::have_routes] } {
    utl::error FLW 989 "ECO route: the database holds no global routes to route from."
  }
  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO sizing: the whole block is routed again from its guides ($cleared nets lose their wires)"
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(REPORTS_DIR)/5_3_eco_route_drc.rpt -verbose 1
  set unrouted 0
  set signal 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr signal
      if { [$net getWire] == "NULL" } {
        incr unrouted
      }
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 985 "ECO route left $unrouted of $signal signal nets without wires."
  }
  puts "ECO sizing: the router ended with [drt::detailed_route_num_drvs] markers"

  # Time the repair on the new wires
  set rerouted $::env(RESULTS_DIR)/5_3_eco_sized.odb
  write_db $rerouted
  exec env DATABASE=$rerouted SPEF=$spef openroad -exit -no_init \
    -threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }] [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_eco "sized"

  # Flavors again on the new wires
  # Every net has new wires, so every slack has moved a little from the one that the steps
  # above worked to. The flavor steps and the lanes' choice run once more; they keep each wire.
  puts "ECO: [repair_setup_flavors] cells moved to a faster flavor for setup on the new wires"
  puts "ECO: [repair_hold_flavors] cells moved to a slower flavor for hold on the new wires"
  source $::env(TIMING_SDC)
  lane_measure_mode 1
  choose_wdclk_flavors
  balance_lane_bits 6.0 120
  choose_wdclk_flavors
  lane_measure_mode 0
  foreach lane {0 1 2 3} {
    delete_generated_clock [get_clocks wdclk$lane]
  }
  report_eco "sized and routed"
} else {
  puts "ECO sizing: nothing to repair"
}
source $::env(TIMING_SDC)
report_lanes
