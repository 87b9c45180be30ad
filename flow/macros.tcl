# Macro placement

source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
dict with outline {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the ten SRAMs by master, then name each by its place in the hierarchy
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match "fakeregfile_*" [$master getName]] } {
    continue
  }
  if { ![regexp {^u_channel([01])/u_(data[0-3]|mask)/u_sram$} [$inst getName] -> channel role] } {
    utl::error FLW 931 "SRAM [$inst getName] is outside the planned hierarchy."
  }
  dict set srams $channel $role $inst
}
foreach channel {0 1} {
  foreach role {data0 data1 data2 data3 mask} {
    if { ![dict exists $srams $channel $role] } {
      utl::error FLW 932 "SRAM u_channel$channel/u_$role/u_sram not found."
    }
  }
}

# Place one SRAM with its lower left corner at (x, y)
# Corners snap down to 0.108 um in x (site and M1 pitch) and 2.16 um in y, so that rows
# stay whole and the M4 pins stay on their tracks.
proc place_sram { inst x y orientation } {
  set x [expr { floor($x / 0.108 + 1e-6) * 0.108 }]
  set y [expr { floor($y / 2.16 + 1e-6) * 2.16 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Data SRAMs stand upright in one row along the long leg
# Each lane's quarter of the leg holds one facing pair: the west SRAM is mirrored so that
# both pin edges face the shared channel between them, where the read data drops to the
# lane registers and the hold buffers of the inputs sit. The strip under the row holds the
# read registers, lane select and launch flops.
set sram_width [expr { double([[[dict get $srams 0 data0] getMaster] getWidth]) / $dbu }]
set sram_height [expr { double([[[dict get $srams 0 data0] getMaster] getHeight]) / $dbu }]
set channel_width 8.0
set strip_height 13.0
set leg_width [expr { $notch_x - 2 * $margin }]
if { $leg_width < 4 * (2 * $sram_width + $channel_width) + 8.0 } {
  utl::error FLW 933 "The long leg is too narrow for one row of eight data SRAMs."
}
set row_y [expr { ceil(($margin + $strip_height) / 2.16) * 2.16 }]

# Lane 3 is at the west, and lanes 2p and 2p+1 belong to channel p.
# SRAMs 0 and 2 feed lane 2p and SRAMs 1 and 3 feed lane 2p+1.
set pairs {{1 data1 data3} {1 data0 data2} {0 data1 data3} {0 data0 data2}}
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  lassign [lindex $pairs $quarter] channel west east
  set center [expr { $margin + ($quarter + 0.5) * $leg_width / 4 }]
  place_sram [dict get $srams $channel $west] \
    [expr { $center - $channel_width / 2 - $sram_width }] $row_y MY
  place_sram [dict get $srams $channel $east] \
    [expr { $center + $channel_width / 2 }] $row_y R0
}

# Mask SRAMs stand in the top bar above the middle of their bank
# Their pins face the middle of the block, where the commit pipelines and steering sit.
set mask_y [expr { $row_y + $sram_height + 4.0 }]
foreach channel {1 0} orientation {MY R0} bank_center [list \
    [expr { $margin + $leg_width / 4 }] [expr { $margin + 3 * $leg_width / 4 }]] {
  place_sram [dict get $srams $channel mask] \
    [expr { $bank_center - $sram_width / 2 }] [expr { ceil($mask_y / 2.16) * 2.16 }] $orientation
}

foreach channel {0 1} {
  foreach role {data0 data1 data2 data3 mask} {
    set inst [dict get $srams $channel $role]
    set box [$inst getBBox]
    puts [format "%-26s %-4s (%8.3f, %8.3f) (%8.3f, %8.3f)" [$inst getName] [$inst getOrient] \
      [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}
