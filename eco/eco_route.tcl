# ECO 1 routing of the changed nets alone

# This runs in a scratch session on a DEF of the ECO's database. Every other net near the changed ones becomes
# a special net whose wires stay as fixed shapes, and the nets and cells far from them are removed, so that the
# detailed router routes the changed nets alone and cannot move a wire of any other. Making nets special in a
# session read from the database crashes OpenROAD, hence the DEF. The changed nets' wires are written to a
# file, from which the ECO's own session rebuilds them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach name {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$name.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO_NETS)]
set changed [read $file]
close $file

# Find the region that the changed nets span, with a margin
set margin [expr { round(10.0 * $dbu) }]
set region {}
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 921 "ECO routing found no net $name"
  }
  dict set routed $name $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $region == {} } {
      set region $corners
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr { min($x0, [lindex $corners 0]) }] [expr { min($y0, [lindex $corners 1]) }] \
        [expr { max($x1, [lindex $corners 2]) }] [expr { max($y1, [lindex $corners 3]) }]]
    }
  }
}
lassign $region x0 y0 x1 y1
set region [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
puts [format "eco_route: %d changed nets in (%.1f, %.1f) to (%.1f, %.1f) um" [dict size $routed] \
  {*}[lmap value $region { expr { double($value) / $dbu } }]]

# Return a net's wire as its decoder reads it
# A patch's offsets come only through references, so they are read from the wire's data.
proc wire_items { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while { 1 } {
    set op [$decoder next]
    switch $op {
      0 { lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend items [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend items [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        set index [$decoder getJunctionId]
        if { [$wire getOpcode $index] != 14 } {
          utl::error FLW 924 "ECO routing misread a patch of [$net getName]"
        }
        lappend items [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]]
      }
      9 { lappend items [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend items [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set last [lindex $items end]
        lset items end [lappend last [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      12 { break }
      default { utl::error FLW 923 "ECO routing cannot copy wire code $op of [$net getName]" }
    }
  }
  return $items
}

# Turn the other wired nets near the region into fixed shapes, and remove the rest
# A net is near when the box around all its pins, widened by the margin, meets the region. Each wire
# segment becomes a special box, and each via a special via at its place.
proc near { net region margin } {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  if { $boxes == {} } {
    return 0
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lassign $region x0 y0 x1 y1
  return [expr { [tcl::mathfunc::max {*}$xs] + $margin >= $x0 && [tcl::mathfunc::min {*}$xs] - $margin <= $x1
    && [tcl::mathfunc::max {*}$ys] + $margin >= $y0 && [tcl::mathfunc::min {*}$ys] - $margin <= $y1 }]
}
set held 0
set removed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $routed $name] || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" || ![near $net $region $margin] } {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set geometry [odb::dbWirePathShape_shape_get $shape]
      if { [$geometry isVia] } {
        set box [$geometry getBox]
        set point [odb::dbWirePathShape_point_get $shape]
        if { [$geometry getTechVia] != "NULL" } {
          odb::dbSBox_create $swire [$geometry getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$geometry getVia] [$point getX] [$point getY] NONE
        }
      } else {
        set box [$geometry getBox]
        odb::dbSBox_create $swire [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as fixed shapes, $removed removed"

# Remove the cells outside the region, whose pins the router would otherwise analyse
set far 0
lassign $region x0 y0 x1 y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMax] + $margin < $x0 || [$box xMin] - $margin > $x1 || [$box yMax] + $margin < $y0
       || [$box yMin] - $margin > $y1 } {
    odb::dbInst_destroy $inst
    incr far
  }
}
puts "eco_route: $far cells outside the region removed"

# Keep the routed nets off the places of earlier markers against held nets
# The router does not see a corner of a held net, so a net rerouted beside one would come back to the same
# place. Each such place becomes a routing obstruction of this session alone, on the marker's layer.
set tech [[ord::get_db] getTech]
set blocked 0
if { [info exists ::env(ECO_BLOCKS)] && [file exists $::env(ECO_BLOCKS)] } {
  set file [open $::env(ECO_BLOCKS)]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    lassign $line layer bx0 by0 bx1 by1
    set tech_layer [$tech findLayer $layer]
    if { $tech_layer == "NULL" } {
      utl::error FLW 927 "ECO routing found no layer $layer for an obstruction"
    }
    odb::dbObstruction_create $block $tech_layer $bx0 $by0 $bx1 $by1
    incr blocked
  }
  close $file
}
puts "eco_route: $blocked places of earlier markers blocked"

# Route the changed nets
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/eco1_scratch_drc.rpt -droute_end_iter 20 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco_route: the router ended with $markers markers"

# Write the changed nets' wires
set out [open $::env(ECO_WIRES) w]
dict for {name net} $routed {
  set items [wire_items $net]
  if { $items == {} } {
    utl::error FLW 922 "ECO routing left $name without wires"
  }
  puts $out [list $name $items]
}
close $out
puts "eco_route: wrote the wires of [dict size $routed] nets"
# The round's check in the ECO's own session judges these wires against every rule, markers that the
# scratch router left among them too.
if { $markers > 0 } {
  utl::warn FLW 925 "ECO routing left $markers markers in the scratch session"
}
