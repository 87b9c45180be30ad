# Hand-off views read back

set out [file normalize $::env(HANDOFF)]
set release shiraz_wdb_$::env(RELEASE)
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Give the ports of the final netlist's top module as {name direction}, one a bit
proc netlist_ports { netlist } {
  set file [open $netlist]
  set text [read $file]
  close $file
  set start [string first "module shiraz_wdb " $text]
  set end [string first "\nendmodule" $text $start]
  if { $start < 0 || $end < 0 } {
    error "no module shiraz_wdb in $netlist"
  }
  set ports {}
  set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;}
  foreach {line direction msb lsb name} [regexp -all -inline -line $pattern [string range $text $start $end]] {
    if { $msb == "" } {
      lappend ports [list $name $direction]
      continue
    }
    for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  if { $ports == {} } {
    error "no port declared in module shiraz_wdb of $netlist"
  }
  return $ports
}

# Ports compared between the models and the routed block
# Inputs give setup and hold, outputs the late and early clock to output. wdclk is taken on its falling edge, the
# one that the rising core_clk edge launches together with the lane data.
set compared {
  client0_data[0] core_clk client  client0_valid core_clk client  client3_strb[31] core_clk client
  client0_ready core_clk client
  ahb_hwdata[0] hclk AHB  ahb_haddr[2] hclk AHB  ahb_hrdata[0] hclk AHB
  fill_data[0] core_clk fill  fill_valid core_clk fill  fill_ready core_clk fill
  lane0_data[0] core_clk lane  lane3_data[63] core_clk lane
  wdclk[0] core_clk lane  wdclk[3] core_clk lane
}

# Run every session, then judge
if { ![info exists ::env(HANDOFF_STEP)] } {
  puts "handoff_check: views of $release in $out"
  if { [catch { netlist_ports $out/$release.v } ports] } {
    puts "handoff_check: $ports"
    puts "HANDOFF CHECK FAIL: $release.v"
    exit 1
  }
  set directions [dict create {*}[concat {*}$ports]]
  set failed {}
  set figures [dict create]
  set sessions {
    abstract openroad  liberty_SS sta  liberty_TT sta  liberty_FF sta  netlist_func sta  netlist_shift sta
    routed_SS sta  model_SS sta  routed_FF sta  model_FF sta
  }
  foreach {step tool} $sessions {
    puts "handoff_check: $step session"
    set ::env(HANDOFF_STEP) $step
    set command [list $tool -exit -no_init -threads 4 $script]
    if { $tool == "sta" } {
      set command [list sta -no_splash -no_init -exit -threads 4 $script]
    }
    set channel [open "|$command 2>@1" r]
    set warned 0
    while { [gets $channel line] >= 0 } {
      if { [regexp {^handoff_check figure (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> corner side port arc value] } {
        dict set figures $corner $port $arc $side $value
        continue
      }
      if { [regexp {^(handoff_check|Error|\[ERROR)} $line] } {
        puts $line
      }

      # A model that loads with warnings has lost arcs or attributes on the way
      if { [string match liberty_* $step] && [regexp {^(Warning|Error)} $line] } {
        puts $line
        set warned 1
      }
    }
    if { [catch { close $channel }] || $warned } {
      lappend failed $step
    }
  }

  # Tabulate each model against the routed block, and judge it
  # A model's setup, hold or late clock to output below the routed figure is optimistic, and so is its early
  # clock to output above it. An arc more than 5 ps optimistic fails.
  set allowed 5.0
  set layout "%-6s %-18s %-9s %-21s %9s %9s %10s  %s"
  set rows {}
  set optimistic {}
  set worst ""
  foreach corner {SS FF} {
    foreach {port clock interface} $compared {
      set arcs {clock_to_output_late clock_to_output_early}
      if { [dict get $directions $port] == "input" } {
        set arcs {setup hold}
      }
      foreach arc $arcs {
        if { ![dict exists $figures $corner $port $arc model] || ![dict exists $figures $corner $port $arc routed] } {
          lappend failed "no $corner $arc figure for $port"
          continue
        }
        set model [dict get $figures $corner $port $arc model]
        set routed [dict get $figures $corner $port $arc routed]
        set difference [expr { $model - $routed }]
        set optimism [expr { $arc == "clock_to_output_early" ? $difference : -$difference }]
        if { $optimism > $allowed } {
          set verdict FAIL
          lappend optimistic [format "%s %s %s %.1f ps" $corner $port $arc $optimism]
        } elseif { $optimism > 0 } {
          set verdict "optimistic, within [format %.0f $allowed] ps"
        } else {
          set verdict "not optimistic"
        }
        lappend rows [format $layout $corner $port $interface $arc [format %.1f $model] [format %.1f $routed] \
          [format %+.1f $difference] $verdict]
        if { $worst == "" || $optimism > [lindex $worst 0] } {
          set worst [list $optimism $corner $port $arc]
        }
      }
    }
  }
  if { $rows == {} } {
    lappend failed "model comparison"
  } else {
    set table [list \
      "# Liberty models of $release at SS and FF against the routed block, written by flow/handoff_check.tcl" \
      "# Routed: $release.v with $release.spef and the functional SDC, with its derates, cell Liberty of the corner." \
      "# Model: the delay arcs derated by the block's own factors, as the top is told to, and the checks as written." \
      "# Both sides without input driver, 5 fF on outputs, clocks starting at the pins, in ps." \
      "# Difference is model minus routed. Setup, hold and late clock to output are optimistic when it is negative," \
      "# early clock to output when it is positive. An arc more than [format %.0f $allowed] ps optimistic fails." \
      [format $layout corner port interface arc model routed difference verdict] \
      {*}$rows]
    set file [open $out/${release}_model_check.txt w]
    puts $file [join $table \n]
    close $file
    puts [join $table \n]
    lassign $worst optimism corner port arc
    if { $optimism > 0 } {
      puts [format "handoff_check: most optimistic arc %s %s %s, by %.1f ps" $corner $port $arc $optimism]
    } else {
      puts [format "handoff_check: no arc optimistic, the closest %s %s %s, %.1f ps pessimistic" $corner $port \
        $arc [expr { -$optimism }]]
    }
  }
  if { $optimistic != {} } {
    lappend failed "[llength $optimistic] arcs more than [format %.0f $allowed] ps optimistic\
      ([join $optimistic {, }])"
  }

  if { $failed != {} } {
    puts "HANDOFF CHECK FAIL: [join $failed {, }]"
    exit 1
  }
  puts "HANDOFF CHECK PASS: $release, abstract, Liberty SS TT FF, netlist with SPEF in both modes,\
    SS and FF models within [format %.0f $allowed] ps of the routed block or pessimistic"
  exit 0
}

set step $::env(HANDOFF_STEP)
set ports [netlist_ports $out/$release.v]
puts "handoff_check: $step, [llength $ports] ports in $release.v"

# Report a missing or wrong port, and fail the session at its end
set ::misses 0
proc miss { text } {
  incr ::misses
  if { $::misses <= 20 } {
    puts "handoff_check: $text"
  }
}
proc finish { step } {
  if { $::misses > 0 } {
    puts "handoff_check: $step failed with $::misses faults"
    exit 1
  }
  puts "handoff_check: $step passed"
  exit 0
}

# Abstract, read as the top reads it
if { $step == "abstract" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$name.lef
  }
  read_lef $out/shiraz_wdb.lef
  set master [[ord::get_db] findMaster shiraz_wdb]
  if { $master == "NULL" } {
    puts "handoff_check: shiraz_wdb.lef holds no macro shiraz_wdb"
    exit 1
  }
  set tech [ord::get_db_tech]
  set unit [expr { double([$tech getDbUnitsPerMicron]) }]

  # Read the routed database beside it, for the outline, pins and straps
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(DATABASE)
  set block [[$routed getChip] getBlock]
  set routed_unit [expr { double([$block getDbUnitsPerMicron]) }]
  proc microns { box scale } {
    list [format %.3f [expr { [$box xMin] / $scale }]] [format %.3f [expr { [$box yMin] / $scale }]] \
      [format %.3f [expr { [$box xMax] / $scale }]] [format %.3f [expr { [$box yMax] / $scale }]]
  }

  # Check the class and the size against the die
  set die [microns [$block getDieArea] $routed_unit]
  lassign $die box_left box_bottom box_right box_top
  set size [list [format %.3f [expr { [$master getWidth] / $unit }]] [format %.3f [expr { [$master getHeight] / $unit }]]]
  puts "handoff_check: macro shiraz_wdb, class [$master getType], size [join $size { x }] um"
  if { [$master getType] != "BLOCK" } {
    miss "class [$master getType], not BLOCK"
  }
  if { $size != [list [format %.3f [expr { $box_right - $box_left }]] [format %.3f [expr { $box_top - $box_bottom }]]] } {
    miss "size [join $size { x }] differs from the die box [join $die { }]"
  }

  # Find the notch of the L
  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for { set i 0 } { $i < [$points size] } { incr i } {
    set point [$points get $i]
    lappend corners [list [format %.3f [expr { [$point getX] / $routed_unit }]] \
      [format %.3f [expr { [$point getY] / $routed_unit }]]]
  }
  set corners [lsort -unique $corners]
  foreach corner $corners {
    lassign $corner x y
    if { $x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top } {
      set inner $corner
    }
  }
  foreach x [list $box_left $box_right] {
    foreach y [list $box_bottom $box_top] {
      if { [lsearch -exact $corners [list $x $y]] < 0 } {
        set missing [list $x $y]
      }
    }
  }
  if { [llength $corners] != 6 || ![info exists inner] || ![info exists missing] } {
    puts "handoff_check: the routed die is not an L: $corners"
    exit 1
  }
  set notch [list {*}[lsort -real [list [lindex $inner 0] [lindex $missing 0]]] \
    {*}[lsort -real [list [lindex $inner 1] [lindex $missing 1]]]]
  lassign $notch notch_left notch_right notch_bottom notch_top
  set l_area [expr { ($box_right - $box_left) * ($box_top - $box_bottom) - ($notch_right - $notch_left) * ($notch_top - $notch_bottom) }]
  puts "handoff_check: notch x $notch_left to $notch_right, y $notch_bottom to $notch_top"

  # Tell on which kind of edge of the L a pin lies
  # The boundary is the box's edges outside the notch and the notch's two inner edges.
  proc edge_of { rectangle } {
    lassign $rectangle left bottom right top
    set in_x [expr { $left >= $::notch_left && $right <= $::notch_right }]
    set in_y [expr { $bottom >= $::notch_bottom && $top <= $::notch_top }]
    set south [expr { $::notch_bottom == $::box_bottom }]
    set west [expr { $::notch_left == $::box_left }]
    if { ($top == $::box_top && ($south || !$in_x)) || ($bottom == $::box_bottom && (!$south || !$in_x)) || \
         ($in_x && $south && $bottom == $::notch_top) || ($in_x && !$south && $top == $::notch_bottom) } {
      return horizontal
    }
    if { ($left == $::box_left && (!$west || !$in_y)) || ($right == $::box_right && ($west || !$in_y)) || \
         ($in_y && $west && $left == $::notch_right) || ($in_y && !$west && $right == $::notch_left) } {
      return vertical
    }
    return none
  }

  # Check every signal pin against the routed pin
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      incr signal_pins
    }
  }
  foreach port $ports {
    lassign $port name direction
    set mterm [$master findMTerm $name]
    if { $mterm == "NULL" } {
      miss "$name missing from the abstract"
      continue
    }
    if { [string tolower [$mterm getIoType]] != $direction } {
      miss "$name is [$mterm getIoType] in the abstract, $direction in the netlist"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box $unit]]
      }
    }
    set expected {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] {*}[microns $box $routed_unit]]
      }
    }
    if { [lsort $shapes] != [lsort $expected] } {
      miss "$name pin [join $shapes {, }] differs from the routed pin [join $expected {, }]"
      continue
    }
    foreach shape $shapes {
      set layer [$tech findLayer [lindex $shape 0]]
      set edge [edge_of [lrange $shape 1 end]]
      set crossing [expr { $edge == "horizontal" ? "VERTICAL" : "HORIZONTAL" }]
      if { $edge == "none" } {
        miss "$name pin [join $shape { }] lies on no edge of the L"
      } elseif { [$layer getRoutingLevel] > 7 || [$layer getDirection] != $crossing } {
        miss "$name pin on [lindex $shape 0] cannot leave its $edge edge"
      }
    }
  }
  if { $signal_pins != [llength $ports] } {
    miss "the abstract has $signal_pins signal pins, the netlist [llength $ports] ports"
  }
  puts "handoff_check: $signal_pins signal pins checked against $release.v and the routed pins"

  # Check the supply pins against the routed M7 straps
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if { $mterm == "NULL" || [$mterm getSigType] != $use } {
      miss "no $use pin $net in the abstract"
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box $unit]]
      }
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == "M7" } {
          lappend straps [list M7 {*}[microns $box $routed_unit]]
        }
      }
    }
    if { $straps == {} || [lsort $shapes] != [lsort $straps] } {
      miss "$net pin has [llength $shapes] shapes, the routed block [llength $straps] M7 straps"
    }
    puts "handoff_check: $net pin, [llength $shapes] M7 straps"
  }

  # Check that the obstructions cover the L on M1 to M7 and leave the notch free
  set covered [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lassign [microns $box $unit] left bottom right top
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > 7 } {
      miss "obstruction on [$layer getName]"
      continue
    }
    if { $left < $notch_right && $right > $notch_left && $bottom < $notch_top && $top > $notch_bottom } {
      miss "obstruction on [$layer getName] enters the notch: $left $bottom $right $top"
    }
    set area [expr { ($right - $left) * ($top - $bottom) }]
    if { [dict exists $covered [$layer getName]] } {
      set area [expr { $area + [dict get $covered [$layer getName]] }]
    }
    dict set covered [$layer getName] $area
  }
  foreach level {1 2 3 4 5 6 7} {
    set name M$level
    if { ![dict exists $covered $name] || abs([dict get $covered $name] - $l_area) > 0.01 } {
      miss "obstructions on $name do not cover the L's [format %.1f $l_area] um2"
    }
  }
  puts "handoff_check: obstructions on [join [lsort [dict keys $covered]] { }]"
  finish $step
}

# Timing model of a corner, read by OpenSTA
if { [regexp {^liberty_(\w+)$} $step -> corner] } {
  read_liberty $out/shiraz_wdb_$corner.lib
  set library [sta::find_liberty shiraz_wdb_$corner]
  if { $library == "NULL" || [set cell [$library find_liberty_cell shiraz_wdb]] == "NULL" } {
    puts "handoff_check: shiraz_wdb_$corner.lib holds no cell shiraz_wdb"
    exit 1
  }
  foreach port $ports {
    lassign $port name direction
    set pin [$cell find_liberty_port $name]
    if { $pin == "NULL" } {
      miss "$name missing from shiraz_wdb_$corner.lib"
    } elseif { [get_property $pin direction] != $direction } {
      miss "$name is [get_property $pin direction] in shiraz_wdb_$corner.lib, $direction in the netlist"
    }
  }
  finish $step
}

# Read the routed netlist with its SPEF and the cell Liberty of a corner
# The kit's clock gate arcs are mended in a copy, as in every timing session of the project, or the lanes
# would pass no clock edge.
proc read_routed { corner } {
  suppress_msg 1212
  set liberty $::project/build/scripts/liberty
  file mkdir $liberty
  set cells $::platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $cells/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    set name asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set file [open $cells/$name]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $liberty/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $liberty/$name
  }
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $cells/$name.lib
  }
  read_verilog $::out/$::release.v
  link_design shiraz_wdb
  set spef $::out/$::release.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Netlist with each mode's SDC
if { [regexp {^netlist_(\w+)$} $step -> mode] } {
  read_routed SS
  read_sdc $out/shiraz_wdb_$mode.sdc
  foreach port $ports {
    if { [get_ports -quiet [lindex $port 0]] == {} } {
      miss "[lindex $port 0] missing from the linked netlist"
    }
  }

  # Find the ports that the SDC leaves without a delay
  # A clock pin, or a port that only a path exception bounds, such as a reset pin in shift, is constrained.
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  with_output_to_variable report { check_setup -verbose -no_input_delay -no_output_delay }
  foreach line [split $report \n] {
    if { ![regexp {^\s+(\S+)\s*$} $line -> name] || $name in $sources } {
      continue
    }
    set bounded [concat [find_timing_paths -from [get_ports $name] -group_path_count 1] \
      [find_timing_paths -to [get_ports $name] -group_path_count 1]]
    if { $bounded == {} } {
      miss "$name has no delay and no bounded path in shiraz_wdb_$mode.sdc"
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  puts "handoff_check: $mode, [string trim [lindex [split [string trim $annotation] \n] 0]]"
  puts [format "handoff_check: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  finish $step
}

# Time the compared ports, and print each figure for the driver
# With each input at 0 from its clock's edge at the pin, setup is the late data arrival minus the early
# capture clock latency plus the setup time, hold the late latency plus the hold time minus the early arrival.
proc time_compared { corner side } {
  foreach {name clock interface} $::compared {
    set port [get_ports $name]
    if { [get_property $port direction] == "input" } {
      unset_input_delay $port
      set_input_delay 0 -clock $clock $port
    } else {
      unset_output_delay $port
      set_output_delay 0 -clock $clock $port
    }
  }
  foreach {name clock interface} $::compared {
    set port [get_ports $name]
    if { [get_property $port direction] == "input" } {
      foreach {delay arc} {max setup min hold} {
        set end [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        if { $end == {} } {
          puts "handoff_check: no $arc path from $name"
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set figure [expr { $delay == "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival }]
        puts [format "handoff_check figure %s %s %s %s %.2f" $corner $side $name $arc [expr { $figure * 1e12 }]]
      }
    } else {
      set edge [expr { [string match wdclk* $name] ? "-fall_to" : "-to" }]
      foreach {delay arc} {max clock_to_output_late min clock_to_output_early} {
        set end [find_timing_paths $edge $port -path_delay $delay -group_path_count 1]
        if { $end == {} } {
          puts "handoff_check: no $delay path to $name"
          continue
        }
        puts [format "handoff_check figure %s %s %s %s %.2f" $corner $side $name $arc \
          [expr { [$end data_arrival_time] * 1e12 }]]
      }
    }
  }
}

# Read the block's own derates from the functional SDC
proc block_derates { } {
  set file [open $::out/shiraz_wdb_func.sdc]
  set text [read $file]
  close $file
  set derates {}
  foreach side {early late} {
    if { ![regexp -line "^set_timing_derate -$side (\\S+)\$" $text -> factor] } {
      puts "handoff_check: shiraz_wdb_func.sdc sets no $side derate for the whole block"
      exit 1
    }
    lappend derates $factor
  }
  return $derates
}

# Routed block at a corner, set up as the model was written
if { [regexp {^routed_(\w+)$} $step -> corner] } {
  read_routed $corner
  set file [open $out/shiraz_wdb_func.sdc]
  set lines [split [read $file] \n]
  close $file
  uplevel #0 [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
  unset_output_delay [get_ports lane*_data*]
  delete_generated_clock [get_clocks wdclk*]
  set_clock_latency -source 0 [all_clocks]
  time_compared $corner routed
  exit 0
}

# Model of a corner in a wrapper of the block's ports
if { [regexp {^model_(\w+)$} $step -> corner] } {
  read_liberty $out/shiraz_wdb_$corner.lib
  set buses [dict create]
  foreach port $ports {
    lassign $port name direction
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr { $bits == {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " }]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set channel [file tempfile wrapper .v]
  puts $channel "module shiraz_wdb_model ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  shiraz_wdb u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  file delete $wrapper
  link_design shiraz_wdb_model
  create_clock -name core_clk -period 833 [get_ports core_clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
  set_load 5 [all_outputs]

  # Propagate the clocks as the top does
  # With ideal clocks OpenSTA takes the model's clock tree path off every clock-to-output arc.
  set_propagated_clock [all_clocks]

  # Derate the model's delays as the top does
  # The top derates the model's delay arcs by the block's own factors and leaves its checks as written
  # (*Shiraz-WDB integration notes*, section *Timing model accuracy*).
  lassign [block_derates] early late
  puts "handoff_check: model_$corner, delay arcs derated early $early, late $late"
  set_timing_derate -cell_delay -early $early
  set_timing_derate -cell_delay -late $late
  time_compared $corner model
  exit 0
}

puts "handoff_check: unknown step $step"
exit 1
