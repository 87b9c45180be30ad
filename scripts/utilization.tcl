# Utilization over the L and SLVT share

source [file join [file dirname [info script]] timing_session.tcl]
set utilization_least 48.0

# SLVT share of release 1.3, against release 1.2's 26.3%
set slvt_most 20.0

# Open the database
set database [pick_database]
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the L's core from its polygon
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice_area 0.0
for { set i 0 } { $i < $count } { incr i } {
  set here [$points get $i]
  set next [$points get [expr { ($i + 1) % $count }]]
  set twice_area [expr { $twice_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY] }]
}
set core_area [expr { abs($twice_area) / 2.0 / $dbu / $dbu }]
puts [format "utilization: core of the L covers %.1f um2" $core_area]

# Sum cells, taps and macros, and count the logic cells by threshold voltage
# Fillers and decaps are spacers and take no part.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  switch -glob [$master getType] {
    BLOCK { dict set areas macros [expr { [dict get $areas macros] + $area }] }
    CORE_WELLTAP { dict set areas taps [expr { [dict get $areas taps] + $area }] }
    CORE_SPACER { dict set areas spacers [expr { [dict get $areas spacers] + $area }] }
    CORE* {
      dict set areas cells [expr { [dict get $areas cells] + $area }]
      if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
        dict incr flavours $flavour
      }
    }
  }
}
dict with areas {}
set used [expr { $cells + $taps + $macros }]
set utilization [expr { 100.0 * $used / $core_area }]
set logic_cells [expr { [dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] }]
set slvt_share [expr { $logic_cells > 0 ? 100.0 * [dict get $flavours SL] / $logic_cells : 100.0 }]
puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2 (spacers %.1f um2 left out)" \
  $cells $taps $macros $spacers]
puts [format "utilization: %.1f%% of the L's core" $utilization]
puts [format "utilization: %d logic cells, %d RVT, %d LVT, %d SLVT, SLVT share %.1f%%" $logic_cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $slvt_share]

# Judge both figures
# The outline is sized for 48% at synthesis, so a lower figure means the L is larger than the design needs.
set misses {}
if { $utilization < $utilization_least } {
  lappend misses [format "utilization %.1f%% under %.0f%%" $utilization $utilization_least]
}
if { $slvt_share > $slvt_most } {
  lappend misses [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_most]
}
if { [llength $misses] == 0 } {
  puts [format "UTILIZATION PASS: %s, %.1f%% of the L, SLVT %.1f%% of cells" [file tail $database] $utilization \
    $slvt_share]
  exit 0
}
puts "UTILIZATION FAIL: [file tail $database], [join $misses {, }]"
exit 1
