# Clock gates on the register tree

source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

# Find the leaf buffers of the core_clk tree and the registers they clock
# A leaf buffer is a tree buffer that drives register clock pins and no tree buffer.
set leaf_buffers {}
set register_pins {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] < 0 } {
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

# Return the clock pin that a gate drives first: its SRAM pin, or one of its lane flops
# A lane gate reaches its flops through a clock buffer.
proc gate_sink { gate } {
  set nets [list [[$gate findITerm GCLK] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if { ![$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [string match "DFF*" [[$inst getMaster] getName]] } {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  utl::error FLW 972 "[$gate getName] clocks no SRAM or flop."
}

# Move registers that the tree builder left on trunk nets to the nearest leaf
# A trunk net drives other tree buffers, so a register on it is clocked one or more
# buffers early.
set moved 0
foreach buffer [$block getInsts] {
  if { [lsearch -exact $::env(CTS_BUF_LIST) [[$buffer getMaster] getName]] < 0 || [lsearch -exact $leaf_buffers $buffer] >= 0 } {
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

# Hang each open clock gate on the tree net that brings its sinks nearest the median
# The candidates are the inputs of the leaf buffer nearest the gate and of the buffer
# above it, so that the gate's own delay takes the place of one or two tree buffers and the
# SRAM clock pins and the lane flops arrive with the registers. Higher nets span the block,
# and a gate's wire there slowed every register below them. Every gate tries the same
# level at once, because a newly connected pin reads right only after the parasitics are
# estimated again.
set candidates [dict create]
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] != "NULL" } {
    continue
  }
  lassign [$gate getLocation] x y
  set buffer [nearest_leaf $x $y]
  set nets {}
  while { $buffer != "NULL" && [llength $nets] < 2 } {
    set net [[$buffer findITerm A] getNet]
    lappend nets $net
    set buffer [net_driver $net]
    if { $buffer != "NULL" && [lsearch -exact $::env(CTS_BUF_LIST) [[$buffer getMaster] getName]] < 0 } {
      set buffer "NULL"
    }
  }
  dict set candidates $gate $nets
}
set errors [dict create]
for { set level 0 } { $level < 2 } { incr level } {
  dict for {gate nets} $candidates {
    [$gate findITerm CLK] connect [lindex $nets [expr { min($level, [llength $nets] - 1) }]]
  }
  estimate_parasitics -placement
  report_wns
  dict for {gate nets} $candidates {
    set arrival [get_property [get_pins [gate_sink $gate]] arrival_max_rise]
    dict lappend errors $gate [expr { $arrival == "" ? 1e6 : $arrival - $median }]
  }
  dict for {gate nets} $candidates {
    [$gate findITerm CLK] disconnect
  }
}
dict for {gate nets} $candidates {
  set best 0
  set level_errors [dict get $errors $gate]
  for { set level 1 } { $level < [llength $nets] } { incr level } {
    if { abs([lindex $level_errors $level]) < abs([lindex $level_errors $best]) } {
      set best $level
    }
  }
  [$gate findITerm CLK] connect [lindex $nets $best]
  puts [format "%s: clock from %s, %d levels above the leaf, %s %+.1f ps from the median" \
    [$gate getName] [[lindex $nets $best] getName] $best [gate_sink $gate] [lindex $level_errors $best]]
}
