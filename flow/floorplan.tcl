# L-shaped outline

# Size the outline from the synthesized area
# The die is the L itself, so the notch that the scheduler uses has no rows, grid or blockage.
foreach variable {CORE_UTILIZATION FLOORPLAN_DEF FOOTPRINT DIE_AREA CORE_AREA} {
  if { [env_var_exists_and_non_empty $variable] } {
    utl::error FLW 901 "$variable must be unset: floorplan.tcl derives the L outline."
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Keep the outline frozen at RTL freeze
# The box is 2:1, and its height is the one that the first layouts reached by growing the
# box in steps of 2.16 um until the L's core held the synthesized area at 48% utilization.
# The chip reserves that L, so a smaller netlist keeps it: release 1.3's synthesized area
# alone would have given a box 211.68 um wide.
set notch_width_share 0.35
set notch_height_share 0.45
set margin 1.08
set target_area [expr { ($cell_area + $macro_area) / ($::env(L_UTILIZATION) / 100.0) }]
set box_height $::env(L_BOX_HEIGHT)
set box_width [expr { 2.0 * $box_height }]
set notch_width [expr { round($notch_width_share * $box_width / 0.432) * 0.432 }]
set notch_height [expr { round($notch_height_share * $box_height / 0.27) * 0.27 }]
set core_area [expr { ($box_width - 2 * $margin) * ($box_height - 2 * $margin) - $notch_width * $notch_height }]
if { $core_area < $target_area } {
  utl::error FLW 902 [format "The L's core of %.1f um2 cannot hold %.1f um2 at %s%% utilization." \
    $core_area [expr { $cell_area + $macro_area }] $::env(L_UTILIZATION)]
}
foreach name {box_width box_height notch_width notch_height} {
  set $name [format %.3f [set $name]]
}
set notch_x [format %.3f [expr { $box_width - $notch_width }]]

set ::env(DIE_AREA) [list \
  0 0 \
  $notch_x 0 \
  $notch_x $notch_height \
  $box_width $notch_height \
  $box_width $box_height \
  0 $box_height]
set core_west $margin
set core_south $margin
set core_east [format %.3f [expr { $box_width - $margin }]]
set core_north [format %.3f [expr { $box_height - $margin }]]
set core_notch_x [format %.3f [expr { $notch_x - $margin }]]
set core_notch_y [format %.3f [expr { $notch_height + $margin }]]
set ::env(CORE_AREA) [list \
  $core_west $core_south \
  $core_notch_x $core_south \
  $core_notch_x $core_notch_y \
  $core_east $core_notch_y \
  $core_east $core_north \
  $core_west $core_north]

# Report the outline
puts [format "Outline: box %.3f x %.3f um, notch %.3f x %.3f um, core of the L %.1f um2" \
  $box_width $box_height $notch_width $notch_height $core_area]
puts [format "Synthesized area: cells %.1f um2, macros %.1f um2, utilization over the L %.1f%%" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Keep the lane clock gates
# Each lane's gate drives its launch flops and wdclk, so the resizer must neither remove
# nor resize it before the clock tree is built around it.
set lane_gates 0
foreach inst [$block getInsts] {
  if { [string match "u_lane*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr lane_gates
  }
}
puts "Lane clock gates kept: $lane_gates"

# Limit fanout for the flow's repairs
# In run 10 one buffer of u_channel1's steering drove 139 pins: repair after global routing
# estimated its slew inside 0.272 ns (the limit less 15%), and sign-off read 0.340 ns (SS) and
# 0.356 ns (FF) on the routed wires, the only slew misses of sign-off run 3. No other routed
# net over 64 pins (101 at most) missed. The limit is set in the flow's session only and
# reaches the later stages through the constraints that the floorplan stage writes; the
# project's constraints, which sign-off reads, set no fanout limit.
set_max_fanout 64 [current_design]
puts "Fanout limit for repair: 64"
