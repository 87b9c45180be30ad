# Lane launch and wdclk stages

# Return the lane clock gate of lane N
proc lane_gate { lane } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "u_lane$lane/*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  utl::error FLW 961 "No clock gate found in lane $lane."
}

# Return the clock buffers between lane N's gate and its flops
proc lane_buffers { lane } {
  set buffers {}
  foreach iterm [[[[lane_gate $lane] findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Return the instance that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Return the wdclk stage of lane N: the inverter on the gate's output and the port buffer
proc wdclk_stage { lane } {
  set buffer [net_driver [[[ord::get_db_block] findBTerm "wdclk\[$lane\]"] getNet]]
  set inverter [net_driver [[$buffer findITerm A] getNet]]
  if { ![string match "INV*" [[$inverter getMaster] getName]] } {
    utl::error FLW 962 "wdclk\[$lane\] is not driven through an inverter."
  }
  return [list $inverter $buffer]
}

# Return the cells of lane N between its launch flops and its pins
# That is the gate, its clock buffers, the wdclk stage, and for each data bit the cells
# between the launch flop and the port. With flops returns the launch flops too.
proc lane_cells { lane { with_flops 0 } } {
  set block [ord::get_db_block]
  set cells [list [lane_gate $lane] {*}[lane_buffers $lane] {*}[wdclk_stage $lane]]
  for { set bit 0 } { $bit < 64 } { incr bit } {
    set inst [net_driver [[$block findBTerm "lane${lane}_data\[$bit\]"] getNet]]
    while { $inst != "NULL" } {
      if { [$inst findITerm QN] != "NULL" } {
        if { $with_flops } {
          lappend cells $inst
        }
        break
      }
      lappend cells $inst
      set inst [net_driver [[$inst findITerm A] getNet]]
    }
  }
  return $cells
}

# Return the nets from the launch flops and the gate to the pins
proc lane_nets { lane } {
  set nets {}
  foreach inst [lane_cells $lane 1] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Read the arrival at a path's end and at the lane gate's output from one report
proc path_arrivals { gate arguments } {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  set pin "[$gate getName]/GCLK"
  if { ![regexp -line "^\\s*-?\[0-9.\]+\\s+(-?\[0-9.\]+)\\s+\[\\^v\]\\s+$pin\\s" $text -> gate_arrival]
       || ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival] } {
    utl::error FLW 963 "No path through [$gate getName]/GCLK for: $arguments"
  }
  return [expr { $arrival - $gate_arrival }]
}

# Measure lane N at each corner, counting from the shared gate output
# wdclk is timed as data from core_clk (its generated clock deleted), because a generated
# clock's latency mixes the corners of a multi-corner session. Setup compares late data
# with an early wdclk, and hold the reverse, each inside the 40 ps window less the 8 ps
# of uncertainty. The shared path up to the gate cancels, as reconvergence removes it.
proc measure_lane { lane } {
  set gate [lane_gate $lane]
  set result [dict create]
  foreach corner {slow fast} {
    set data [get_ports "lane${lane}_data*"]
    set clock [get_ports "wdclk\[$lane\]"]
    set data_late [path_arrivals $gate [list -to $data -corner $corner -path_delay max]]
    set data_early [path_arrivals $gate [list -to $data -corner $corner -path_delay min]]
    set clock_late [path_arrivals $gate [list -fall_to $clock -corner $corner -path_delay max]]
    set clock_early [path_arrivals $gate [list -fall_to $clock -corner $corner -path_delay min]]
    dict set result setup_$corner [expr { 32.0 + $clock_early - $data_late }]
    dict set result hold_$corner [expr { 32.0 + $data_early - $clock_late }]
  }
  return $result
}

# Time wdclk as data from core_clk, or restore the constraints
proc lane_measure_mode { on } {
  if { $on } {
    foreach lane {0 1 2 3} {
      delete_generated_clock [get_clocks wdclk$lane]
    }
    set_output_delay 0 -clock core_clk [get_ports {wdclk[*] lane*_data*}]
  } else {
    unset_output_delay -clock core_clk [get_ports {wdclk[*] lane*_data*}]
    source $::env(TIMING_SDC)
  }
}

# Swap an instance to another master, keeping its dont_touch flag
proc swap_cell { inst master_name } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $kept
}

# Choose the wdclk inverter and port buffer of every lane
# Each stage in turn tries every candidate on all four lanes at once and keeps, for each
# lane, the one whose worst slack over setup and hold at SS and FF is largest. Two rounds
# settle the pair.
proc choose_wdclk_stages { rounds } {
  set flavors {R L SL}
  set inverter_cells {}
  foreach size {xp33 xp67 x1 x2 x3} {
    foreach flavor $flavors {
      lappend inverter_cells INV${size}_ASAP7_75t_$flavor
    }
  }
  set buffer_cells {}
  foreach size {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67} {
    foreach flavor $flavors {
      lappend buffer_cells ${size}_ASAP7_75t_$flavor
    }
  }

  lane_measure_mode 1
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach position {0 1} candidates [list $inverter_cells $buffer_cells] {
      set best [dict create]
      foreach candidate $candidates {
        foreach lane {0 1 2 3} {
          swap_cell [lindex [wdclk_stage $lane] $position] $candidate
        }
        foreach lane {0 1 2 3} {
          set slacks [measure_lane $lane]
          set worst [tcl::mathfunc::min {*}[dict values $slacks]]
          if { ![dict exists $best $lane] || $worst > [lindex [dict get $best $lane] 1] } {
            dict set best $lane [list $candidate $worst $slacks]
          }
        }
      }
      foreach lane {0 1 2 3} {
        swap_cell [lindex [wdclk_stage $lane] $position] [lindex [dict get $best $lane] 0]
      }
    }
  }

  foreach lane {0 1 2 3} {
    lassign [wdclk_stage $lane] inverter buffer
    set slacks [measure_lane $lane]
    puts [format "Lane %d wdclk stage: %s and %s; slack setup %.1f / %.1f ps, hold %.1f / %.1f ps (SS / FF)" \
      $lane [[$inverter getMaster] getName] [[$buffer getMaster] getName] \
      [dict get $slacks setup_slow] [dict get $slacks setup_fast] \
      [dict get $slacks hold_slow] [dict get $slacks hold_fast]]
  }
  lane_measure_mode 0
}

# Report every lane's slacks as counted from the gate output
proc report_lanes { } {
  lane_measure_mode 1
  foreach lane {0 1 2 3} {
    set slacks [measure_lane $lane]
    puts [format "Lane %d: setup %.1f / %.1f ps, hold %.1f / %.1f ps (SS / FF)" $lane \
      [dict get $slacks setup_slow] [dict get $slacks setup_fast] \
      [dict get $slacks hold_slow] [dict get $slacks hold_fast]]
  }
  lane_measure_mode 0
}
