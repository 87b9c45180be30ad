# Core reset synchronizer placement

# Fix the synchronizer at the centroid of the L
# Its output resets registers across the whole L within one cycle. Left to the placer, the synchronizer sits
# beside its pin on the west edge, up to 220 um from the registers that it resets. The pin's path to the first
# stage is a bounded crossing with no hold check, so it can take the long wire instead.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Find the centroid of the die polygon
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set sum_x 0.0
set sum_y 0.0
for { set i 0 } { $i < [$points size] - 1 } { incr i } {
  set a [$points get $i]
  set b [$points get [expr { $i + 1 }]]
  set cross [expr { double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY] }]
  set area [expr { $area + $cross }]
  set sum_x [expr { $sum_x + ([$a getX] + [$b getX]) * $cross }]
  set sum_y [expr { $sum_y + ([$a getY] + [$b getY]) * $cross }]
}
set centre_x [expr { $sum_x / (3.0 * $area) }]
set centre_y [expr { $sum_y / (3.0 * $area) }]
puts [format "reset_place: centroid of the L at (%.2f, %.2f)" [expr { $centre_x / $unit }] [expr { $centre_y / $unit }]]

# Collect the placed cells, which are the SRAMs and the taps by now
set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    lappend placed [$inst getBBox]
  }
}

proc overlaps { x_low y_low x_high y_high boxes } {
  foreach box $boxes {
    if { $x_low < [$box xMax] && [$box xMin] < $x_high && $y_low < [$box yMax] && [$box yMin] < $y_high } {
      return 1
    }
  }
  return 0
}

# Place both stages side by side on the free sites nearest the centroid
set first [$block findInst {u_core_reset_sync/first_stage$_DFF_P_}]
set second [$block findInst {u_core_reset_sync/reset$_DFF_P_}]
if { $first == "NULL" || $second == "NULL" } {
  error "reset_place: core reset synchronizer flops not found"
}
set width [expr { [[$first getMaster] getWidth] + [[$second getMaster] getWidth] }]
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set height [expr { [$box yMax] - [$box yMin] }]
  set x [expr { [$box xMin] + round(($centre_x - $width / 2.0 - [$box xMin]) / $site) * $site }]
  foreach step {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32 64 -64} {
    set left [expr { $x + $step * $site }]
    if { $left < [$box xMin] || $left + $width > [$box xMax] } {
      continue
    }
    set distance [expr { abs($left + $width / 2.0 - $centre_x) + abs([$box yMin] + $height / 2.0 - $centre_y) }]
    if { $best != "" && $distance >= [lindex $best 0] } {
      continue
    }
    if { ![overlaps $left [$box yMin] [expr { $left + $width }] [$box yMax] $placed] } {
      set best [list $distance $left [$box yMin] [$row getOrient]]
    }
  }
}
if { $best == "" } {
  error "reset_place: no free sites near the centroid"
}
lassign $best distance left bottom orientation
foreach inst [list $first $second] {
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set left [expr { $left + [[$inst getMaster] getWidth] }]
}
puts [format "reset_place: core reset synchronizer fixed at (%.3f, %.3f)" \
  [expr { [lindex $best 1] / double($unit) }] [expr { $bottom / double($unit) }]]
