# Clock gates on the register tree

source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

# Return whether a tree buffer stands below a register clock gate
proc behind_gate { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if { $driver == "NULL" } {
      return 0
    }
    if { [string match "ICG*" [[$driver getMaster] getName]] } {
      return 1
    }
    if { [$driver findITerm A] == "NULL" } {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Find the leaf buffers of the free core_clk tree and the registers they clock
# A leaf buffer is a tree buffer that drives register clock pins and no tree buffer. The
# subtrees below the register gates are left out, so that no SRAM or lane gate and no
# free register is ever hung below a register gate.
set leaf_buffers {}
set register_pins {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] < 0 || [behind_gate $inst] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [clock_port [$inst findITerm A]] != "core_clk" } {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$output getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if { [[$iterm getMTerm] getName] == "CLK" && [string match "*DF*" $load_master] } {
      lappend registers "[[$iterm getInst] getName]/CLK"
    } elseif { ![$iterm isOutputSignal] && [lsearch -exact $::env(CTS_BUF_LIST) $load_master] >= 0 } {
      incr buffers
    }
  }
  if { [llength $registers] > 0 && $buffers == 0 } {
    lappend leaf_buffers $inst
    lappend register_pins {*}$registers
  }
}

# Return the leaf buffer nearest a point
proc nearest_leaf { x y } {
  upvar leaf_buffers leaf_buffers
  set nearest "NULL"
  set best 1e30
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $buffer
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 971 "No core_clk leaf buffer found."
  }
  return $nearest
}

# Read the median register clock arrival at SS
# Pin arrivals read empty until a report has updated the timing.
report_wns
set arrivals {}
foreach pin $register_pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { $arrival != "" } {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
puts [format "core_clk registers: %d, median arrival %.1f ps at SS" [llength $arrivals] $median]

# Return the clock pin that a gate drives first: its SRAM pin, or one of its flops
# A lane gate reaches its flops through a clock buffer, and a register gate through the
# buffers of its own subtree.
proc gate_sink { gate } {
  set nets [list [[$gate findITerm GCLK] getNet]]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [string match "*DF*" [[$inst getMaster] getName]] } {
          return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if { ![$iterm isOutputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 972 "[$gate getName] clocks no SRAM or flop."
}

# Move registers that the tree builder left on trunk nets to the nearest leaf
# A trunk net drives other tree buffers, so a register on it is clocked one or more
# buffers early.
set moved 0
foreach buffer [$block getInsts] {
  if { [lsearch -exact $::env(CTS_BUF_LIST) [[$buffer getMaster] getName]] < 0 || [lsearch -exact $leaf_buffers $buffer] >= 0 \
         || [behind_gate $buffer] } {
    continue
  }
  set trunk [[$buffer findITerm Y] getNet]
  if { $trunk == "NULL" || [clock_port [$buffer findITerm A]] != "core_clk" } {
    continue
  }
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] != "CLK" || ![string match "*DF*" [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest [nearest_leaf $x $y]
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "[$inst getName]: moved from trunk net [$trunk getName] to [[[$nearest findITerm Y] getNet] getName]"
    incr moved
  }
}
puts "Registers moved off trunk nets: $moved"

# Hang the open clock gates on the tree, each group through a feeder buffer of its own
# A gate takes the place of tree buffers in its sink's path: it is fed from the input net
# of the tree buffer above the leaf buffer nearest the gate (level 0), or from the input net
# of one of the three buffers above that one (levels 1 to 3), whichever brings its sink
# nearest the median register arrival.
# The gates are not hung on that net itself but on a feeder: a buffer of the same master as
# the tree buffer that it stands in for, with its input on the same net, standing on that
# buffer. So the tree nets carry no gate load. In run 12 the eight pseudo-channel 1 data SRAM
# gates hung straight on one fourth-level net gave it 12 loads over 39 um and a 70 ps
# slew, and a port register below it arrived 30.3 ps after the port registers' mean at SS.
# Gates that stand in for the same tree buffer share one feeder. Every gate tries the same
# level at once, because a newly connected pin reads right only after the parasitics are
# estimated again. The final figures are read again after the choice, since a feeder that
# serves fewer gates than when tried is faster.

# Return the tree buffers above the leaf buffer nearest a gate, nearest first
proc tree_drivers { gate } {
  upvar leaf_buffers leaf_buffers
  lassign [$gate getLocation] x y
  set buffer [nearest_leaf $x $y]
  set drivers {}
  while { [llength $drivers] < 4 } {
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
      break
    }
    lappend drivers $driver
    set buffer $driver
  }
  if { [llength $drivers] == 0 } {
    utl::error FLW 973 "No tree buffer above the leaf buffer nearest [$gate getName]."
  }
  return $drivers
}

# Build the feeders for a choice of tree buffer per gate and return them
# Each feeder stands on the tree buffer that it stands in for, so that the net above gains
# one input pin and no wire; detailed placement moves it to the nearest free site. Its own
# net then runs to the gates as that buffer's net did when the gates hung on it.
proc build_feeders { choice } {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {gate driver} $choice {
    dict lappend groups $driver $gate
  }
  set feeders {}
  dict for {driver gates} $groups {
    set site [$driver getLocation]
    set name "clkfeed_[$driver getName]"
    set feeder [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$feeder findITerm A] connect [[$driver findITerm A] getNet]
    [$feeder findITerm Y] connect $net
    $feeder setLocation {*}$site
    $feeder setPlacementStatus PLACED
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }
    lappend feeders $feeder
  }
  return $feeders
}

# Remove feeders and their nets, leaving their gates open
proc remove_feeders { feeders } {
  foreach feeder $feeders {
    set net [[$feeder findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    [$feeder findITerm A] disconnect
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $net
  }
}

set candidates [dict create]
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] != "NULL" } {
    continue
  }
  dict set candidates $gate [tree_drivers $gate]
}
set errors [dict create]
for { set level 0 } { $level < 4 } { incr level } {
  set choice [dict create]
  dict for {gate drivers} $candidates {
    dict set choice $gate [lindex $drivers [expr { min($level, [llength $drivers] - 1) }]]
  }
  set feeders [build_feeders $choice]
  estimate_parasitics -placement
  report_wns
  dict for {gate drivers} $candidates {
    set arrival [get_property [get_pins [gate_sink $gate]] arrival_max_rise]
    dict lappend errors $gate [expr { $arrival == "" ? 1e6 : $arrival - $median }]
  }
  remove_feeders $feeders
}
set choice [dict create]
set levels [dict create]
dict for {gate drivers} $candidates {
  set best 0
  set level_errors [dict get $errors $gate]
  for { set level 1 } { $level < [llength $drivers] } { incr level } {
    if { abs([lindex $level_errors $level]) < abs([lindex $level_errors $best]) } {
      set best $level
    }
  }
  dict set choice $gate [lindex $drivers $best]
  dict set levels $gate $best
}
# Return each gate's error from the median with the feeders of a choice
proc gate_errors { choice } {
  upvar median median
  set feeders [build_feeders $choice]
  estimate_parasitics -placement
  report_wns
  set result [dict create]
  dict for {gate driver} $choice {
    set arrival [get_property [get_pins [gate_sink $gate]] arrival_max_rise]
    dict set result $gate [expr { $arrival == "" ? 1e6 : $arrival - $median }]
  }
  remove_feeders $feeders
  return $result
}

# Move gates that the shared trial left far from the median one level at a time
# A gate tried at a level shares its feeder with every gate that tried the same tree buffer,
# and with fewer gates on it the feeder is faster. In the first tree of release 1.3, two SRAM
# gates tried at +1 ps on a root feeder that 30 gates shared, and came out 85 ps early on one
# shared by four. Each round moves every gate that is more than 10 ps off one level towards
# the median, and moves back each gate that ends further off than before.
set final_errors [gate_errors $choice]
for { set round 0 } { $round < 4 } { incr round } {
  set trial $choice
  set moved {}
  dict for {gate error} $final_errors {
    set level [expr { [dict get $levels $gate] + ($error > 0 ? 1 : -1) }]
    set drivers [dict get $candidates $gate]
    if { abs($error) > 10.0 && $level >= 0 && $level < [llength $drivers] } {
      dict set trial $gate [lindex $drivers $level]
      lappend moved $gate $level
    }
  }
  if { $moved == {} } {
    break
  }
  set trial_errors [gate_errors $trial]
  set kept 0
  foreach {gate level} $moved {
    if { abs([dict get $trial_errors $gate]) < abs([dict get $final_errors $gate]) } {
      dict set choice $gate [dict get $trial $gate]
      dict set levels $gate $level
      incr kept
    }
  }
  puts "Clock gate round $round: [expr { [llength $moved] / 2 }] gates tried one level over, $kept kept"
  if { $kept == 0 } {
    break
  }
  set final_errors [gate_errors $choice]
}

set feeders [build_feeders $choice]
estimate_parasitics -placement
report_wns
dict for {gate driver} $choice {
  set arrival [get_property [get_pins [gate_sink $gate]] arrival_max_rise]
  puts [format "%s: clock from %s, in place of %s, level %d, %s %+.1f ps from the median (%+.1f ps when tried)" \
    [$gate getName] [[[$gate findITerm CLK] getNet] getName] [$driver getName] [dict get $levels $gate] \
    [gate_sink $gate] [expr { $arrival - $median }] [lindex [dict get $errors $gate] [dict get $levels $gate]]]
}
puts "Clock gate feeders: [llength $feeders]"

# Delay the register groups that the tree builder left early
# The builder balances a gated subtree against the free branches only coarsely. In release
# 1.3's first tree (SS, middle of early and late arrival) the port registers' mean was
# 263.3 ps, while the flops of one ingress 0 gate arrived at 232.7 ps and those of eight
# more at 239 to 244 ps, each gate's own flops within 3 ps of one another; the port
# registers spread 31.0 ps about their mean against the 30 ps target. A group is a register
# gate with its subtree, or a free leaf buffer with its flops. The reference is the median
# late arrival over the flops of every group, gated ones included: the median of the free
# flops alone (the SRAM and lane gates' reference above) lies before most gated entries,
# which are most of the port registers, and against it the ingress 0 gates read only 5 to
# 9 ps early. Each group whose flops arrive on average more than the tolerance before the
# reference gets one more delay buffer ahead of its gate or leaf buffer, in rounds; a
# buffer that leaves its group further from the reference than before is taken out again,
# and that group is not tried again. A late group is left as it is.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_tolerance 10.0

# Return the register clock pins below a driver, through clock buffers
proc group_pins { driver } {
  set pins {}
  set nets [list [[$driver findITerm [expr { [string match "ICG*" [[$driver getMaster] getName]] ? "GCLK" : "Y" }]] getNet]]
  for { set depth 0 } { $depth < 8 && $nets != {} } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] == "CLK" && [string match "*DF*" $master] } {
          lappend pins "[$inst getName]/CLK"
        } elseif { [string match "BUF*" $master] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Return a group's mean arrival less the reference, from a sample of its pins
proc group_error { pins } {
  upvar reference median
  set sum 0.0
  set count 0
  foreach pin [lrange $pins 0 15] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count - $median : 0.0 }]
}

# The groups: register gates on the tree, and free leaf buffers
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "ICGx4_ASAP7_75t_L" } {
    set input [$inst findITerm CLK]
  } elseif { [lsearch -exact $leaf_buffers $inst] >= 0 } {
    set input [$inst findITerm A]
  } else {
    continue
  }
  if { [$input getNet] == "NULL" || [clock_port $input] != "core_clk" } {
    continue
  }
  set pins [group_pins $inst]
  if { $pins != {} } {
    dict set groups $inst [list $input $pins]
  }
}
estimate_parasitics -placement
report_wns
set arrivals {}
dict for {inst group} $groups {
  foreach pin [lindex $group 1] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { $arrival != "" } {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set reference [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
puts [format "Clock delay reference: median arrival %.1f ps at SS over %d registers of %d groups" $reference \
  [llength $arrivals] [dict size $groups]]
set errors [dict create]
dict for {inst group} $groups {
  dict set errors $inst [group_error [lindex $group 1]]
}
set delay_buffers 0
set refused [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  set added [dict create]
  dict for {inst group} $groups {
    if { [dict get $errors $inst] >= -$delay_tolerance || [dict exists $refused $inst] } {
      continue
    }
    set input [lindex $group 0]
    # A name without the gate's hierarchy divider: in run 19 the nets named with it were
    # missed by the routed repair's SPEF reader (STA-1650), which reads the divider
    # as hierarchy, so the repair timed the groups behind them without their wires.
    set name "clkdelay_[string map [list "\\/" _ / _] [$inst getName]]_$round"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set added $inst $buffer
  }
  if { [dict size $added] == 0 } {
    break
  }
  estimate_parasitics -placement
  report_wns
  set kept 0
  set removed 0
  dict for {inst buffer} $added {
    set input [lindex [dict get $groups $inst] 0]
    set error [group_error [lindex [dict get $groups $inst] 1]]
    if { abs($error) < abs([dict get $errors $inst]) } {
      dict set errors $inst $error
      incr kept
    } else {
      set net [[$buffer findITerm A] getNet]
      set own [$input getNet]
      $input disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $own
      dict set refused $inst 1
      incr removed
    }
  }
  incr delay_buffers $kept
  puts "Clock delay round $round: [dict size $added] groups tried one buffer later, $kept kept, $removed taken out"
  if { $removed > 0 } {
    estimate_parasitics -placement
    report_wns
  }
}
set early 0
set late 0
dict for {inst error} $errors {
  if { $error < -$delay_tolerance } {
    incr early
  } elseif { $error > $delay_tolerance } {
    incr late
  }
}
puts [format "Clock delay buffers: %d over %d groups; %d groups still more than %.0f ps early, %d more than %.0f ps late" \
  $delay_buffers [dict size $groups] $early $delay_tolerance $late $delay_tolerance]
