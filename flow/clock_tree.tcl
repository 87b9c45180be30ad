# Clock tree set-up

set block [ord::get_db_block]
set db [ord::get_db]

# Find the lane clock gates and their loads
set lane_gates {}
foreach inst [$block getInsts] {
  if { [string match "u_lane*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend lane_gates $inst
  }
}
if { [llength $lane_gates] != 4 } {
  utl::error FLW 951 "Found [llength $lane_gates] lane clock gates, not 4."
}

# Upsize each lane gate and place it at the middle of its lane, above its wdclk pin
# ICGx8DC (LVT) drives the 64 flops and the inverter with a 70 ps slew at SS, where an
# ICGx4 gives 160 ps.
# The gate sits on the row just above the flops' mean, level with the wdclk pin, and the
# wdclk inverter abuts it on the east. Detailed placement after the tree moves both only
# to the nearest free site.
# The gate loses its dont_touch here and its clock input is left open. The tree builder
# gives gate sinks a tree and a latency of their own, so the gate is hung on the register
# tree after it is built (clock_gates.tcl), and the post-tree hook keeps every lane cell.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
foreach gate $lane_gates {
  set net [[$gate findITerm GCLK] getNet]
  set flop_x {}
  set flop_y {}
  set flops {}
  set inverters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match "DFF*" $master] } {
      set box [$inst getBBox]
      lappend flop_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend flop_y [$box yMin]
      lappend flops [list [lindex $flop_x end] [lindex $flop_y end] $iterm]
    } elseif { [string match "INV*" $master] } {
      lappend inverters $inst
    }
  }
  if { [llength $flop_x] != 64 || [llength $inverters] != 1 } {
    utl::error FLW 952 "[$gate getName] drives [llength $flop_x] flops and [llength $inverters] inverters."
  }
  set inverter [lindex $inverters 0]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  regexp {^u_lane([0-9]+)/} [$gate getName] -> lane
  set pin_box [[lindex [[$block findBTerm "wdclk\[$lane\]"] getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 / $site_width * $site_width }]
  set y [expr { ([tcl::mathop::+ {*}$flop_y] / 64 + $row_height - 1) / $row_height * $row_height }]

  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  $inverter setLocation [expr { $x + [$gate_master getWidth] }] $y
  $inverter setPlacementStatus PLACED

  # Split the flops over four clock buffers
  # One ICGx8DC driving all 64 flops and the inverter over 30 um of edge gave lane 1 a
  # clock-pin slew of 77 ps at TT (60 allowed). Each BUFx4f (LVT) stands at the middle of
  # its quarter of the flops, and the wdclk inverter moves onto the buffer nearest the gate,
  # so that the data and wdclk both pass one buffer of the same kind after the gate.
  set quarters [lsort -integer -index 0 $flops]
  set nearest_buffer "NULL"
  set nearest_distance 1e30
  for { set quarter 0 } { $quarter < 4 } { incr quarter } {
    set group [lrange $quarters [expr { 16 * $quarter }] [expr { 16 * $quarter + 15 }]]
    set group_x 0
    set group_y 0
    foreach flop $group {
      incr group_x [lindex $flop 0]
      incr group_y [lindex $flop 1]
    }
    set group_x [expr { $group_x / 16 / $site_width * $site_width }]
    set group_y [expr { $group_y / 16 / $row_height * $row_height }]

    set buffer [odb::dbInst_create $block $buffer_master "u_lane$lane/clock_buffer_$quarter"]
    set leaf [odb::dbNet_create $block "u_lane$lane/lane_clk_$quarter"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach flop $group {
      set iterm [lindex $flop 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation $group_x $group_y
    $buffer setPlacementStatus PLACED
    if { abs($group_x - $x) < $nearest_distance } {
      set nearest_distance [expr { abs($group_x - $x) }]
      set nearest_buffer $buffer
    }
    puts [format "%s: 16 flops from %.3f um, at (%.3f, %.3f)" [$buffer getName] \
      [expr { [lindex [lindex $group 0] 0] / 1000.0 }] [expr { $group_x / 1000.0 }] [expr { $group_y / 1000.0 }]]
  }
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect [[$nearest_buffer findITerm Y] getNet]
  puts "[$inverter getName]: wdclk inverter on [$nearest_buffer getName]"
  puts [format "%s: %s at (%.3f, %.3f), flops from %.3f to %.3f um" [$gate getName] \
    [$gate_master getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
    [expr { [tcl::mathfunc::min {*}$flop_x] / 1000.0 }] [expr { [tcl::mathfunc::max {*}$flop_x] / 1000.0 }]]
}

# Upsize each SRAM wrapper gate, place it beside its SRAM's clock pin and take it off the root
# An SRAM clock pin loads 25 fF, which an ICGx1 drives about 100 ps late and an ICGx4 with
# a 78 ps slew at SS. ICGx8DC (LVT) drives it in 45 ps with a 35 ps slew. The gate stands in
# the first row outside the macro's halo, level with the pin, and is hung on the register
# tree after it is built, like the lane gates.
# The rows stop 1.08 um short of each macro (MACRO_ROWS_HALO_X, a floorplan setting that
# this stage no longer sees).
set halo [expr { round(1.08 * [$block getDbUnitsPerMicron]) }]
set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] || [lsearch -exact $lane_gates $gate] >= 0 } {
    continue
  }
  set pin "NULL"
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set pin $iterm
    }
  }
  if { $pin == "NULL" } {
    continue
  }
  set macro_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
    set x [expr { [$macro_box xMin] - $halo - [$sram_gate_master getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $halo }]
  }
  set x [expr { $x / $site_width * $site_width }]
  set y [expr { [$pin_box yMin] / $row_height * $row_height }]
  $gate swapMaster $sram_gate_master
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  puts [format "%s: %s at (%.3f, %.3f) for %s/%s" [$gate getName] [$sram_gate_master getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [[$pin getInst] getName] [[$pin getMTerm] getName]]
}

# Upsize each register gate and leave it on the register tree
# A register gate clocks up to 64 flops of one FIFO entry, fill entry or snapshot group and
# keeps the place that the placer gave it among them. The tree builder builds its subtree and
# balances it against the free branches through the subtree's insertion delay. Built with the
# gated nets listed as roots and the gates hung after the tree, the gated flops arrived 40 to
# 95 ps after the median register at SS, and their feeders loaded the upper tree nets.
set register_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set register_gates 0
foreach gate [$block getInsts] {
  if { ![string match "ICG*" [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] == "NULL" } {
    continue
  }
  $gate swapMaster $register_gate_master
  incr register_gates
}
puts "Register clock gates: $register_gates"

# Build the trees
# The lane and SRAM gates are off the tree here, so the builder does not reach their nets.
# Leaf buffers take clusters of 20 sinks, and no dummy loads are added: in release 1.2 they
# were 744 of the 1,752 clock cells.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)]
puts "Clock tree arguments: $::env(CTS_ARGS)"
