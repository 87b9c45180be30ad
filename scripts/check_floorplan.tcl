# Floorplan and scan check

# Open the placed database
# CHECK_DB names another database, for example a damaged copy.
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/outline.tcl
source $project/flow/hierarchy.tcl
source $project/flow/scan_trace.tcl
if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) != "" } {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Record one result
proc report { ok message } {
  if { $ok } {
    puts "PASS $message"
    incr ::passed
  } else {
    puts "FAIL $message"
    incr ::failed
  }
}

# Convert a box to microns
proc box_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# Test whether a box in microns reaches into the notch
proc in_notch { box } {
  global notch_x notch_y box_width
  lassign $box x0 y0 x1 y1
  return [expr { $x1 > $notch_x + 1e-4 && $x0 < $box_width && $y0 < $notch_y - 1e-4 }]
}

# Outline
set outline [read_outline]
dict with outline {}
set notch_width [expr { $box_width - $notch_x }]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for { set i 0 } { $i < [$points size] } { incr i } {
  lappend vertices [list [[$points get $i] getX] [[$points get $i] getY]]
}
set vertices [lsort -unique $vertices]
report [expr { [llength $vertices] == 6 }] "die is a polygon of [llength $vertices] vertices (an L has 6)"
report [expr { abs($box_width / $box_height - 2.0) < 0.01 }] \
  [format "box %.3f x %.3f um is 2:1" $box_width $box_height]
report [expr { abs($notch_width / $box_width - 0.35) < 0.01 && abs($notch_y / $box_height - 0.45) < 0.01 }] \
  [format "southeast notch %.3f x %.3f um is 35%% by 45%% of the box" $notch_width $notch_y]

# Utilization over the L
# The outline was sized for 48% at synthesis and is frozen since, so a smaller netlist sits
# below 48%. Scan, taps and repair add a few points, and growth past 60% leaves the routing
# short of room.
set core_area [expr { ($box_width - 2 * $margin) * ($box_height - 2 * $margin) - $notch_width * $notch_y }]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { ![$master isBlock] && ![string match "TAPCELL*" [$master getName]] } {
    incr cells
    if { [string match "*_SL" [$master getName]] } {
      incr slvt
    }
  }
}
set utilization [expr { 100.0 * $cell_area / $core_area }]
report [expr { abs($box_width - 224.64) < 1e-3 && abs($box_height - 112.32) < 1e-3 }] \
  [format "box %.3f x %.3f um is the outline frozen at RTL freeze (224.64 x 112.32 um)" $box_width $box_height]
report [expr { $utilization <= 60.0 }] \
  [format "utilization over the L's core (%.1f um2) is %.1f%%, at most 60%%" $core_area $utilization]
set slvt_share [expr { 100.0 * $slvt / $cells }]
report [expr { $slvt_share <= 35.0 }] [format "SLVT share %.1f%% of %d cells is at most 35%%" $slvt_share $cells]

# Nothing in the notch
set intruders {}
foreach row [$block getRows] {
  if { [in_notch [box_um [$row getBBox]]] } {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if { [in_notch [box_um [$inst getBBox]]] } {
    lappend intruders "instance [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [in_notch [box_um $box]] } {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [in_notch [box_um $box]] } {
        lappend intruders "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set bbox [$wire getBBox]
    if { $bbox != "" && [in_notch [box_um $bbox]] } {
      for { set id 0 } { $id < [$wire count] } { incr id } {
        if { ![catch { $wire getShape $id $shape }] && [in_notch [box_um $shape]] } {
          lappend intruders "wire of [$net getName]"
          break
        }
      }
    }
  }
}

# Allow only the die's own reservation of the notch
# OpenROAD marks the area outside a polygon die with system-reserved blockages and
# obstructions, which it neither writes to DEF nor lets anyone delete. Any other
# blockage or obstruction there is the design's.
set reserved 0
foreach blockage [$block getBlockages] {
  if { [in_notch [box_um [$blockage getBBox]]] } {
    if { [$blockage isSystemReserved] } {
      incr reserved
    } else {
      lappend intruders "placement blockage"
    }
  }
}
foreach obstruction [$block getObstructions] {
  if { [in_notch [box_um [$obstruction getBBox]]] } {
    if { [$obstruction isSystemReserved] } {
      incr reserved
    } else {
      lappend intruders "routing obstruction on [[[$obstruction getBBox] getTechLayer] getName]"
    }
  }
}
puts "  system-reserved shapes that mark the notch as outside the die: $reserved"
foreach intruder [lsort -unique $intruders] {
  puts "  in the notch: $intruder"
}
report [expr { [llength $intruders] == 0 }] "nothing in the notch ([llength $intruders] objects)"

# Pin sides
# Each interface has its edge, given as the span of the pin boxes' edge coordinate.
proc pin_boxes { pattern } {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [box_um $box]
        }
      }
    }
  }
  return $boxes
}
proc on_edge { boxes side position from to } {
  if { [llength $boxes] == 0 } {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $side {
      horizontal { set ok [expr { (abs($y0 - $position) < 1e-3 || abs($y1 - $position) < 1e-3)
                                  && $x0 >= $from && $x1 <= $to }] }
      vertical { set ok [expr { (abs($x0 - $position) < 1e-3 || abs($x1 - $position) < 1e-3)
                                && $y0 >= $from && $y1 <= $to }] }
    }
    if { !$ok } {
      return 0
    }
  }
  return 1
}
proc span { boxes } {
  set low 1e9
  set high -1e9
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr { min($low, $x0) }]
    set high [expr { max($high, $x1) }]
  }
  return [list $low $high]
}

set previous_east 0.0
for { set client 0 } { $client < 4 } { incr client } {
  set boxes [pin_boxes "client${client}_*"]
  lassign [span $boxes] west east
  report [expr { [on_edge $boxes horizontal $box_height 0 $box_width] && $west > $previous_east }] \
    [format "client %d: %d pins on the north edge from %.1f to %.1f um" $client [llength $boxes] $west $east]
  set previous_east $east
}

set previous_east 0.0
set lane_spans {}
foreach lane {3 2 1 0} {
  set data [pin_boxes "lane${lane}_data*"]
  set clock [pin_boxes "wdclk\\\[$lane\\\]"]
  lassign [span $data] west east
  lassign [span $clock] clock_west clock_east
  set middle [expr { ($west + $east) / 2 }]
  dict set lane_spans $lane [list $west $east]
  report [expr { [on_edge [concat $data $clock] horizontal 0.0 0 $notch_x] && $west > $previous_east
                 && $east - $west <= 32.0 && abs(($clock_west + $clock_east) / 2 - $middle) < 1.0 }] \
    [format "lane %d: %d data pins on the south edge of the leg from %.1f to %.1f um, wdclk at %.1f um" \
      $lane [llength $data] $west $east $clock_west]
  set previous_east $east
}

foreach pattern {release_* status0_* status1_*} {
  set boxes [pin_boxes $pattern]
  report [on_edge $boxes vertical $notch_x 0 $notch_y] "$pattern: [llength $boxes] pins on the notch's west edge"
}
set boxes [pin_boxes "fill_*"]
report [on_edge $boxes horizontal $notch_y $notch_x $box_width] "fill_*: [llength $boxes] pins on the notch's north edge"
foreach pattern {ahb_* core_clk hclk core_rst_n hrst_n scan_*} {
  set boxes [pin_boxes $pattern]
  report [on_edge $boxes vertical 0.0 0 $box_height] "$pattern: [llength $boxes] pins on the west edge"
}
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    incr unplaced
  }
}
report [expr { $unplaced == 0 }] "every signal port has a pin ($unplaced without)"

# Macro orientations
# fakeregfile pins lie on the west edge in R0, so MY turns them to the east.
set srams [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_channel([01])/u_(data[0-3]|mask)/u_sram$} [$inst getName] -> channel role]
       && [string match "fakeregfile_*" [[$inst getMaster] getName]] } {
    dict set srams $channel $role $inst
  }
}
report [expr { [dict size $srams] == 2 && [dict size [dict get $srams 0]] == 5 && [dict size [dict get $srams 1]] == 5 }] \
  "ten SRAMs found by master and hierarchy"
proc pin_edge { inst } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 - MX { return [list west $x0] }
    MY - R180 { return [list east $x1] }
    default { return [list none 0] }
  }
}
foreach channel {0 1} {
  set lanes [expr { $channel == 0 ? {0 1} : {2 3} }]
  lassign [dict get $lane_spans [lindex $lanes 1]] lanes_west
  lassign [dict get $lane_spans [lindex $lanes 0]] - lanes_east
  foreach role {data0 data1 data2 data3} {
    set inst [dict get $srams $channel $role]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_edge $inst] facing edge
    set partner ""
    foreach other {data0 data1 data2 data3} {
      set other_inst [dict get $srams $channel $other]
      lassign [pin_edge $other_inst] other_facing other_edge
      set gap [expr { $facing == "east" ? $other_edge - $edge : $edge - $other_edge }]
      if { $other != $role && $other_facing != $facing && $gap >= 6.0 && $gap <= 10.0 } {
        set partner $other
      }
    }
    set centre [expr { ($x0 + $x1) / 2 }]
    report [expr { $partner != "" && $y1 <= $notch_y + 4.0 && $x1 <= $notch_x
                   && $centre >= $lanes_west && $centre <= $lanes_east }] \
      [format "channel %d %s: %s, pins face %s across the channel to %s, above lanes %s" \
        $channel $role [$inst getOrient] $facing [expr { $partner == "" ? "none" : $partner }] $lanes]
  }
  set mask [dict get $srams $channel mask]
  lassign [box_um [$mask getBBox]] x0 y0 x1 y1
  set centre [expr { ($x0 + $x1) / 2 }]
  report [expr { $y0 >= $notch_y && $centre >= $lanes_west && $centre <= $lanes_east
                 && [lindex [pin_edge $mask] 0] != "none" }] \
    [format "channel %d mask: %s in the top bar above its bank" $channel [$mask getOrient]]
}

# SRAM supply connections
# Each SRAM's VDD and VSS bars on M4 must take vias from the M5 straps that cross it.
set sram_vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set bottom [[[$box getBlockVia] getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if { $bottom != "M4" } {
        continue
      }
      lassign [box_um $box] x0 y0 x1 y1
      foreach channel {0 1} {
        foreach role {data0 data1 data2 data3 mask} {
          lassign [box_um [[dict get $srams $channel $role] getBBox]] sx0 sy0 sx1 sy1
          if { $x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1 } {
            dict incr sram_vias "$channel $role $net"
          }
        }
      }
    }
  }
}
foreach channel {0 1} {
  foreach role {data0 data1 data2 data3 mask} {
    set counts {}
    foreach net {VDD VSS} {
      lappend counts [expr { [dict exists $sram_vias "$channel $role $net"] ? [dict get $sram_vias "$channel $role $net"] : 0 }]
    }
    report [expr { [lindex $counts 0] > 0 && [lindex $counts 1] > 0 }] \
      "channel $channel $role: [lindex $counts 0] VDD and [lindex $counts 1] VSS vias onto its M4 supply bars"
  }
}

# Routing layers M1 to M7
set top_layer [[ord::get_db_tech] findLayer M7]
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        incr high_shapes
      }
    }
  }
}
report [expr { $::env(MAX_ROUTING_LAYER) == "M7" && $high_shapes == 0 }] \
  "routing ends at $::env(MAX_ROUTING_LAYER), with $high_shapes pin or supply shapes above M7"
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if { $bterm != "NULL" } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  report [expr { [lsort -unique $layers] == "M7" }] "$net supply pins on [lsort -unique $layers]"
}

# Scan flops
# Every flop is a scan flop except the synchronizer stages and the lane launch flops.
set synchronizers [module_instances $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  {^wdb_(reset_)?sync(\$|$)}]
set counts [dict create scan 0 kept 0 plain 0 scan_in_excluded 0 floating 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDF|DFF|ASYNC_DFF)} $master] } {
    continue
  }
  set name [$inst getName]
  set excluded [string match "u_lane*" $name]
  foreach path $synchronizers {
    if { [string first "$path/" $name] == 0 } {
      set excluded 1
    }
  }
  set scan [string match "SDFH*" $master]
  if { $scan && $excluded } {
    dict incr counts scan_in_excluded
  } elseif { $scan } {
    dict incr counts scan
    if { [[$inst findITerm SE] getNet] == "NULL" } {
      dict incr counts floating
    }
  } elseif { $excluded } {
    dict incr counts kept
  } else {
    dict incr counts plain
    puts "  plain flop outside synchronizers and lanes: $name ($master)"
  }
}
report [expr { [llength $synchronizers] > 0 }] "[llength $synchronizers] synchronizer instances found"
report [expr { [dict get $counts scan] > 0 && [dict get $counts plain] == 0 && [dict get $counts floating] == 0 }] \
  "[dict get $counts scan] scan flops with scan enable, [dict get $counts plain] plain flops outside synchronizers and lanes"
report [expr { [dict get $counts scan_in_excluded] == 0 && [dict get $counts kept] >= 256 }] \
  "[dict get $counts kept] synchronizer and lane flops kept plain, [dict get $counts scan_in_excluded] of them swapped"
report [expr { [string first "DFFHQx4" $::env(DONT_USE_CELLS)] >= 0 }] "DFFHQx4 barred in DONT_USE_CELLS"

# Scan chains
# Chains 0 to 7 shift on core_clk with lengths within one flop of each other, and chain 8
# on hclk. Each runs from scan_in[k] to scan_out[k] and holds every scan flop once.
set on_chain [dict create]
set core_lengths {}
for { set index 0 } { $index < 9 } { incr index } {
  set chain [trace_chain $index]
  set flops [dict get $chain flops]
  set clock [expr { $index < 8 ? "core_clk" : "hclk" }]
  set foreign 0
  set repeated 0
  foreach flop $flops {
    if { [clock_port [$flop findITerm CLK]] != $clock } {
      incr foreign
    }
    if { [dict exists $on_chain [$flop getName]] } {
      incr repeated
    }
    dict set on_chain [$flop getName] $index
  }
  if { $index < 8 } {
    lappend core_lengths [llength $flops]
  }
  set last [expr { [llength $flops] > 0 ? [[lindex $flops end] getName] : "" }]
  set last_plain 1
  foreach path $synchronizers {
    if { [string first "$path/" $last] == 0 } {
      set last_plain 0
    }
  }
  set parity [expr { [dict get $chain inversions] % 2 ? "inverting" : "non-inverting" }]
  report [expr { [dict get $chain error] == "" && [dict get $chain end] == "scan_out\[$index\]"
                 && [llength $flops] > 0 && $foreign == 0 && $repeated == 0 && $last_plain }] \
    [format "scan chain %d: %d flops on %s from scan_in\[%d\] to %s, %s%s" $index [llength $flops] $clock \
      $index [expr { [dict get $chain end] == "" ? "no port" : [dict get $chain end] }] $parity \
      [expr { [dict get $chain error] == "" ? "" : " ([dict get $chain error])" }]]
  if { $foreign > 0 || $repeated > 0 } {
    puts "  $foreign flops of another clock, $repeated flops already on a chain"
  }
}
report [expr { [llength $core_lengths] == 8 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1 }] \
  "core_clk chain lengths balanced within one flop ([lsort -unique -integer $core_lengths])"
set unchained 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]] } {
    incr unchained
  }
}
report [expr { $unchained == 0 && [dict size $on_chain] == [dict get $counts scan] }] \
  "every scan flop on exactly one chain ([dict size $on_chain] chained, $unchained left out)"

# Supply pins
# Cells that repair or the tree add, and dont_touch cells, must reach VDD and VSS too.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
report [expr { $unconnected == 0 }] "every supply pin of every instance is connected ($unconnected open)"

# Macro legality
# Each SRAM lies inside the core of the L, on the manufacturing grid, and overlaps no
# other SRAM. check_placement then covers cells against macros.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set core_box [box_um [$block getCoreArea]]
foreach inst $macros {
  lassign [$inst getLocation] x y
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set overlaps {}
  foreach other $macros {
    if { $other != $inst } {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
        lappend overlaps [$other getName]
      }
    }
  }
  set inside [expr { $x0 >= [lindex $core_box 0] && $y0 >= [lindex $core_box 1]
                     && $x1 <= [lindex $core_box 2] && $y1 <= [lindex $core_box 3] && ![in_notch [list $x0 $y0 $x1 $y1]] }]
  set on_grid [expr { $x % $grid == 0 && $y % $grid == 0 }]
  set fixed [expr { [$inst getPlacementStatus] in {LOCKED FIRM COVER} }]
  report [expr { $inside && $on_grid && $fixed && [llength $overlaps] == 0 }] \
    [format "macro %s at (%.3f, %.3f) %s: inside the core %s, on the %d nm grid %s, fixed %s, overlaps %s" \
      [$inst getName] $x0 $y0 [$inst getOrient] [expr { $inside ? "yes" : "no" }] $grid \
      [expr { $on_grid ? "yes" : "no" }] [expr { $fixed ? "yes" : "no" }] \
      [expr { [llength $overlaps] ? $overlaps : "none" }]]
}
# check_placement stops with DPL-0033 on any violation, after listing them.
set placement_failed [catch { check_placement -verbose } placement_message]
report [expr { !$placement_failed }] \
  "check_placement is clean[expr { $placement_failed ? ": $placement_message" : "" }]"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
