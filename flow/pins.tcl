# Pin placement

# Read the L
source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
dict with outline {}
set block [ord::get_db_block]
set leg_width [expr { $notch_x - 2 * $margin }]
puts [format "Pins on the L: box %.3f x %.3f um, inner corner at (%.3f, %.3f)" \
  $box_width $box_height $notch_x $notch_y]

# Find the spans that supply straps block for pins on a layer
# Straps that run toward an edge and end within 2 um of it block their own track and
# the spacing on each side, so the router could not leave a pin there. Before the grid
# is built there are none.
proc strap_spans { layer facing edge } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round(2.3 * $dbu) }]
  set edge [expr { round($edge * $dbu) }]
  set spans {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape isVia] || [$shape getTechLayer] != $layer } {
          continue
        }
        # A strap is wide metal: keep the spacing that the layer's table gives its width
        # over a run as long as the strap (0.072 um on M5 and M7 for 0.544 um straps,
        # against a minimum of 0.024 and 0.032 um).
        set dx [expr { [$shape xMax] - [$shape xMin] }]
        set dy [expr { [$shape yMax] - [$shape yMin] }]
        set spacing [$layer getSpacing [expr { min($dx, $dy) }] [expr { max($dx, $dy) }]]
        if { $facing == "north" || $facing == "south" } {
          set near [expr { [$shape yMin] <= $edge + $reach && [$shape yMax] >= $edge - $reach }]
          set span [list [expr { [$shape xMin] - $spacing }] [expr { [$shape xMax] + $spacing }]]
        } else {
          set near [expr { [$shape xMin] <= $edge + $reach && [$shape xMax] >= $edge - $reach }]
          set span [list [expr { [$shape yMin] - $spacing }] [expr { [$shape yMax] + $spacing }]]
        }
        if { $near } {
          lappend spans $span
        }
      }
    }
  }
  return $spans
}

# Place a row of pins along one edge
# Pins are spread evenly from 'from' to 'to', alternate over the given layers, sit on a
# routing track of their layer clear of the supply straps and reach 'depth' into the die
# from the edge. 'facing' is the outward direction of the edge.
proc place_pin_row { pins layers facing edge from to } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set depth 0.288
  set count [llength $pins]
  set step [expr { ($to - $from) / $count }]
  set blocked [dict create]
  foreach name $layers {
    dict set blocked $name [strap_spans [$tech findLayer $name] $facing $edge]
  }
  set used [dict create]
  set moved 0
  set index 0
  foreach pin $pins {
    if { [llength [get_ports -quiet $pin]] != 1 } {
      utl::error FLW 912 "Port $pin not found."
    }
    set layer [$tech findLayer [lindex $layers [expr { $index % [llength $layers] }]]]
    set width [$layer getWidth]
    set grid [$block findTrackGrid $layer]
    set along [expr { $from + ($index + 0.5) * $step }]
    if { $facing == "north" || $facing == "south" } {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }

    # Take the nearest free track that no strap blocks
    set nearest [expr { round(($along * $dbu - $origin) / double($pitch)) }]
    set track ""
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set candidate [expr { $nearest + $offset }]
      set centre [expr { $origin + $candidate * $pitch }]
      set clear [expr { ![dict exists $used [$layer getName],$candidate] }]
      foreach span [dict get $blocked [$layer getName]] {
        if { $centre + $width / 2 > [lindex $span 0] && $centre - $width / 2 < [lindex $span 1] } {
          set clear 0
        }
      }
      if { $clear } {
        set track $candidate
        break
      }
    }
    if { $track == "" } {
      utl::error FLW 913 "No free track for port $pin on [$layer getName]."
    }
    if { $track != $nearest } {
      incr moved
    }
    dict set used [$layer getName],$track 1
    set along [expr { double($origin + $track * $pitch) / $dbu }]
    set width [expr { double($width) / $dbu }]
    switch $facing {
      north { set location [list $along [expr { $edge - $depth / 2 }]] }
      south { set location [list $along [expr { $edge + $depth / 2 }]] }
      east { set location [list [expr { $edge - $depth / 2 }] $along] }
      west { set location [list [expr { $edge + $depth / 2 }] $along] }
    }
    if { $facing == "north" || $facing == "south" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
  if { $moved > 0 } {
    puts "Moved $moved of $count pins on the $facing-facing edge off supply straps"
  }
}

# Expand a bus into bit names, lowest bit first
proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Clients on the north edge, client 0 at the west
# Each byte's strobe sits beside its eight data bits.
set client_span [expr { ($box_width - 2 * $margin) / 4 }]
for { set client 0 } { $client < 4 } { incr client } {
  set prefix client$client
  set pins [list ${prefix}_valid ${prefix}_ready]
  lappend pins {*}[bus_bits ${prefix}_slot 7] {*}[bus_bits ${prefix}_version 3]
  lappend pins ${prefix}_sector {*}[bus_bits ${prefix}_offset 3]
  lappend pins ${prefix}_resp_valid ${prefix}_resp_stale
  for { set byte 0 } { $byte < 32 } { incr byte } {
    lappend pins "${prefix}_strb\[$byte\]"
    for { set bit 0 } { $bit < 8 } { incr bit } {
      lappend pins "${prefix}_data\[[expr { 8 * $byte + $bit }]\]"
    }
  }
  set from [expr { $margin + $client * $client_span }]
  place_pin_row $pins {M5 M7} north $box_height $from [expr { $from + $client_span }]
}

# Lanes on the south edge of the long leg, lane 3 at the west
# Each lane spans 30 um under the middle of its quarter of the leg, with wdclk in its middle.
set lane_span 30.0
set lane_order {3 2 1 0}
for { set quarter 0 } { $quarter < 4 } { incr quarter } {
  set lane [lindex $lane_order $quarter]
  set bits [bus_bits lane${lane}_data 64]
  set pins [concat [lrange $bits 0 31] [list "wdclk\[$lane\]"] [lrange $bits 32 63]]
  set center [expr { $margin + ($quarter + 0.5) * $leg_width / 4 }]
  place_pin_row $pins {M5} south 0.0 \
    [expr { $center - $lane_span / 2 }] [expr { $center + $lane_span / 2 }]
}

# Release and both status ports on the notch's west edge, release at the south
set pins [list release_valid {*}[bus_bits release_slot 7] {*}[bus_bits release_version 3]]
foreach channel {0 1} {
  set prefix status$channel
  lappend pins ${prefix}_valid {*}[bus_bits ${prefix}_slot 7] {*}[bus_bits ${prefix}_version 3]
  lappend pins {*}[bus_bits ${prefix}_sector_valid 2] {*}[bus_bits ${prefix}_sector_full 2]
}
place_pin_row $pins {M4 M6} east $notch_x [expr { $margin + 2.0 }] [expr { $notch_y - 2.0 }]

# Fill port on the notch's north edge
set pins [list fill_valid fill_ready {*}[bus_bits fill_slot 7] {*}[bus_bits fill_version 3]]
lappend pins fill_sector fill_resp_valid fill_resp_stale {*}[bus_bits fill_data 256]
place_pin_row $pins {M5 M7} south $notch_y [expr { $notch_x + 2.0 }] [expr { $box_width - 2.0 }]

# Clocks, resets, scan and AHB on the west edge of the top bar
# The long leg's west end holds an SRAM, whose M4 obstruction would block pin access there.
set pins [concat [bus_bits scan_out 9] [bus_bits scan_in 9]]
lappend pins scan_en core_rst_n core_clk hclk hrst_n
lappend pins ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp
lappend pins {*}[bus_bits ahb_htrans 2] {*}[bus_bits ahb_hsize 3] {*}[bus_bits ahb_haddr 12]
lappend pins {*}[bus_bits ahb_hwdata 32] {*}[bus_bits ahb_hrdata 32]
place_pin_row $pins {M4 M6} west 0.0 [expr { $notch_y + 2.0 }] [expr { $box_height - 2.0 }]

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    puts "Unplaced port: [$bterm getName]"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 913 "$unplaced ports have no place on the outline."
}
puts "Placed [llength [$block getBTerms]] pins."
