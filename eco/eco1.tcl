# ECO 1 on the routed block: ERROR_CAUSE write-one-to-clear

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/scan_trace.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}

# Free the fill sites for the new cells
remove_fillers

# Find a start object by name, or stop
proc start_inst { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    utl::error FLW 901 "ECO found no instance $name"
  }
  return $inst
}

proc start_net { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net == "NULL" } {
    utl::error FLW 902 "ECO found no net $name"
  }
  return $net
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 903 "ECO found no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

# Return the net that the driver of a port's net drives, or the port's net without a buffer
proc buffered_input { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# Add a cell and a net on its output
proc add_cell { name master output } {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if { $cell == "NULL" } {
    utl::error FLW 904 "ECO could not add $name ($master)"
  }
  lappend ::added $cell
  set net [odb::dbNet_create $block "eco_[string map {/ _ [ _ ] _ $ _} $name]"]
  [$cell findITerm $output] connect $net
  return $cell
}

proc connect { cell pins } {
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
}

proc output_net { cell } {
  foreach pin {Y QN} {
    set iterm [$cell findITerm $pin]
    if { $iterm != "NULL" } {
      return [$iterm getNet]
    }
  }
}

# Address decode and request toggle on hclk
set address_n {}
foreach bit {2 3 5 6 7 8 9 10 11} {
  dict set address_n $bit [pin_net [start_inst "u_ahb/data_address\[$bit\]\$_DFF_P_"] QN]
}
set address4_n [pin_net [start_inst "u_ahb/data_address\[4\]\$_DFF_P_"] QN]
set pending_n [pin_net [start_inst "u_ahb/data_pending\$_DFFE_PP_"] QN]
set write_n [pin_net [start_inst "u_ahb/data_write\$_DFFE_PP_"] QN]
set ahb_reset [start_net ahb_reset]
set request [start_inst "u_cdc/request\$_SDFFE_PP0P_"]
set request_n [pin_net $request QN]
set acknowledge_seen [start_net u_cdc/acknowledge_seen]
set hclk_net [pin_net [start_inst "u_ahb/data_pending\$_DFFE_PP_"] CLK]

set decode_high [add_cell eco_cause_decode_high AND5x1_ASAP7_75t_L Y]
connect $decode_high [list A [dict get $address_n 11] B [dict get $address_n 10] C [dict get $address_n 9] \
  D [dict get $address_n 8] E [dict get $address_n 7]]
set decode_low [add_cell eco_cause_decode_low AND4x1_ASAP7_75t_L Y]
connect $decode_low [list A [dict get $address_n 6] B [dict get $address_n 5] C [dict get $address_n 3] \
  D [dict get $address_n 2]]
set decode_write [add_cell eco_cause_decode_write NOR3x1_ASAP7_75t_L Y]
connect $decode_write [list A $address4_n B $pending_n C $write_n]
set write_cause [add_cell eco_cause_write AND3x1_ASAP7_75t_L Y]
connect $write_cause [list A [output_net $decode_high] B [output_net $decode_low] C [output_net $decode_write]]
set round_end [add_cell eco_cause_round_end XOR2x1_ASAP7_75t_L Y]
connect $round_end [list A $acknowledge_seen B $request_n]
set round_wait [add_cell eco_cause_round_wait XNOR2x1_ASAP7_75t_L Y]
connect $round_wait [list A $acknowledge_seen B $request_n]

# Collect and send the clears on hclk
# Each scan flop has only QN, so the next states are built from the inverted outputs.
foreach bit {0 1 2 3} {
  set collect [add_cell "u_ahb/cause_clear_collect\[$bit\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_L QN]
  set sent [add_cell "u_ahb/cause_clear_sent\[$bit\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L QN]
  set clear_n [add_cell "eco_cause_clear_n\[$bit\]" NAND2x1_ASAP7_75t_L Y]
  connect $clear_n [list A [output_net $write_cause] B [buffered_input "ahb_hwdata\[$bit\]"]]
  set collect_next [add_cell "eco_cause_collect_next\[$bit\]" AOI211x1_ASAP7_75t_L Y]
  connect $collect_next [list A1 [output_net $collect] A2 [output_net $clear_n] B $ahb_reset C [output_net $round_end]]
  set sent_hold [add_cell "eco_cause_sent_hold\[$bit\]" AO32x1_ASAP7_75t_L Y]
  connect $sent_hold [list A1 [output_net $round_end] A2 [output_net $collect] A3 [output_net $clear_n] \
    B1 [output_net $round_wait] B2 [output_net $sent]]
  set sent_next [add_cell "eco_cause_sent_next\[$bit\]" NOR2x1_ASAP7_75t_L Y]
  connect $sent_next [list A [output_net $sent_hold] B $ahb_reset]
  connect $collect [list CLK $hclk_net D [output_net $collect_next]]
  connect $sent [list CLK $hclk_net D [output_net $sent_next]]
  dict set hclk_flops $bit [list $collect $sent]
}

# Capture and apply the clears on core_clk
# The AOI21 ahead of each cause flop gives (cause | increment) & ~reset from the inverted outputs.
# Its input from the cause's QN takes NAND(cause, ~held) instead.
set request_seen [start_net u_cdc/request_seen]
set acknowledge_n [pin_net [start_inst "u_cdc/acknowledge\$_DFF_P_"] QN]
set refresh_n [add_cell eco_cause_refresh_n XOR2x1_ASAP7_75t_L Y]
connect $refresh_n [list A $request_seen B $acknowledge_n]
foreach bit {0 1 2 3} {
  set cause [start_inst "u_counters/error_cause\[$bit\]\$_SDFF_PP0_"]
  set cause_n [pin_net $cause QN]
  set update [[pin_net $cause D] getFirstOutput]
  if { $update == "NULL" || ![string match "AOI21*" [[[$update getInst] getMaster] getName]] } {
    utl::error FLW 905 "ECO expected an AOI21 ahead of [$cause getName]"
  }
  set update [$update getInst]
  if { [[$update findITerm A1] getNet] != $cause_n } {
    utl::error FLW 906 "ECO expected [$cause getName]/QN on [$update getName]/A1"
  }
  set core_reset [pin_net $update B]
  set cause_positive [start_net "core_error_cause\[$bit\]"]

  set held [add_cell "u_counters/cause_clear_held\[$bit\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_L QN]
  set held_next [add_cell "eco_cause_held_next\[$bit\]" NOR3x1_ASAP7_75t_L Y]
  connect $held_next [list A $core_reset B [output_net $refresh_n] C [output_net [lindex [dict get $hclk_flops $bit] 1]]]
  connect $held [list CLK [pin_net $cause CLK] D [output_net $held_next]]
  set keep [add_cell "eco_cause_keep\[$bit\]" NAND2x1_ASAP7_75t_L Y]
  connect $keep [list A $cause_positive B [output_net $held]]
  [$update findITerm A1] disconnect
  [$update findITerm A1] connect [output_net $keep]
  dict set core_flops $bit $held
  dict set near_flop $bit $cause
}
puts "ECO: added [llength $added] cells"

# Append the hclk flops to the end of chain 8
set chain [trace_chain 8]
set chain_end [[[$block findBTerm "scan_out\[8\]"] getNet] getFirstOutput]
set last [lindex [dict get $chain flops] end]
if { $chain_end == "NULL" || [[$chain_end getInst] findITerm A] == "NULL"
     || [[[$chain_end getInst] findITerm A] getNet] != [pin_net $last QN] } {
  utl::error FLW 907 "ECO expected chain 8 to end at [$last getName] through one buffer"
}
set scan_enable [pin_net $last SE]
set previous [pin_net $last QN]
foreach bit {0 1 2 3} {
  foreach flop [dict get $hclk_flops $bit] {
    connect $flop [list SE $scan_enable SI $previous]
    set previous [output_net $flop]
  }
}
set end_pin [[$chain_end getInst] findITerm A]
$end_pin disconnect
$end_pin connect $previous
puts "ECO: chain 8 grows from [llength [dict get $chain flops]] to [expr { [llength [dict get $chain flops]] + 8 }] flops"

# Put one core_clk flop on each of four of the shortest core_clk chains
# Each goes in ahead of the chain's flop nearest its cause flop, so the chains stay within one flop.
set lengths {}
foreach index {0 1 2 3 4 5 6 7} {
  set chain [trace_chain $index]
  if { [dict get $chain error] != "" } {
    utl::error FLW 908 "ECO could not trace chain $index: [dict get $chain error]"
  }
  dict set chain_flops $index [dict get $chain flops]
  lappend lengths [llength [dict get $chain flops]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set free {}
foreach index {0 1 2 3 4 5 6 7} {
  if { [llength [dict get $chain_flops $index]] == $shortest } {
    lappend free $index
  }
}
if { [llength $free] < 4 } {
  utl::error FLW 909 "ECO found only [llength $free] core_clk chains of the shortest length ($lengths)"
}
foreach bit {0 1 2 3} {
  lassign [[dict get $near_flop $bit] getLocation] x y
  set best ""
  foreach index $free {
    foreach flop [dict get $chain_flops $index] {
      lassign [$flop getLocation] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $index $flop]
      }
    }
  }
  lassign $best distance index next
  set free [lsearch -all -inline -not -exact $free $index]
  set held [dict get $core_flops $bit]
  set scan_in [pin_net $next SI]
  [$next findITerm SI] disconnect
  connect $held [list SE [pin_net $next SE] SI $scan_in]
  [$next findITerm SI] connect [output_net $held]
  puts [format "ECO: %s joins chain %d ahead of %s (%.1f um away), %d flops" [$held getName] $index \
    [$next getName] [expr { double($distance) / $dbu }] [expr { $shortest + 1 }]]
}

# Tie the new cells to the supplies
global_connect
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      utl::error FLW 910 "ECO left [$cell getName]/[[$iterm getMTerm] getName] without a supply"
    }
    if { [$iterm getSigType] == "SIGNAL" && [$iterm getNet] == "NULL" } {
      utl::error FLW 911 "ECO left [$cell getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

# Record the start cells' places and the routed nets
set start_places [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 } {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# Place each new cell at the mean of the cells it joins, then legalize with every start cell locked
# Nets of more than 24 pins (clocks, resets, scan enables) do not pull.
set pending $added
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach cell $added {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst != $cell && ([lsearch -exact $added $inst] < 0 || $pass > 0) } {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { $xs != {} } {
      set x [expr { round(([tcl::mathop::+ {*}$xs]) / double([llength $xs])) }]
      set y [expr { round(([tcl::mathop::+ {*}$ys]) / double([llength $ys])) }]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] } {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 2]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 1] != [list [$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 912 "ECO moved $moved start cells"
}
foreach cell $added {
  lassign [$cell getLocation] x y
  puts [format "ECO: %-44s %-22s at (%.3f, %.3f)" [$cell getName] [[$cell getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
check_placement -verbose

# Route the changed nets
# The nets whose pins changed lose their wires, and the global router gives them new guides.
set changed [dict create]
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      dict set changed [$net getName] $net
    }
  }
}
foreach bit {0 1 2 3} {
  set cause [start_inst "u_counters/error_cause\[$bit\]\$_SDFF_PP0_"]
  dict set changed [[pin_net $cause QN] getName] [pin_net $cause QN]
}
puts "ECO: [dict size $changed] nets to route"
# Route the changed nets in a scratch session, copy their wires back and check the region
# The router on the whole block takes over 20 minutes a pass and reworks nets that the ECO does
# not touch, so it routes only the changed nets, with the other nets near them as fixed shapes.
# The neighbours stay ordinary nets there where they can, but the scratch router does not judge
# every rule against the nets that it holds as fixed shapes: a corner of a fixed shape within the
# corner spacing of a routed wire goes unseen (the checker sees it only when the net of that corner
# is an ordinary one), and so do wires over a new cell's own shapes. The router's checker therefore
# runs on the region after each round, and the next round reroutes only the nets that its new
# markers name, changed nets and neighbours alike.
# Rebuild the wires that the scratch session wrote
# Junction numbers of the scratch wire map to the ones that the encoder returns here.
proc copy_wires { path } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  set copied {}
  while { [gets $file line] >= 0 } {
    lassign $line name items
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 916 "ECO found no net $name for its wires"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach item $items {
      set arguments [lassign $item kind]
      switch $kind {
        path {
          lassign $arguments layer type rule
          if { $rule == "" } {
            $encoder newPath [$tech findLayer $layer] $type
          } else {
            set ndr [$block findNonDefaultRule $rule]
            if { $ndr == "NULL" } {
              utl::error FLW 917 "ECO found no rule $rule for $name"
            }
            $encoder newPath [$tech findLayer $layer] $type [$ndr getLayerRule [$tech findLayer $layer]]
          }
        }
        junction {
          lassign $arguments junction layer type rule
          if { $rule == "" } {
            $encoder newPath [dict get $junctions $junction] $type
          } else {
            $encoder newPath [dict get $junctions $junction] $type \
              [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
          }
        }
        short {
          lassign $arguments junction layer type rule
          if { $rule == "" } {
            $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
          } else {
            $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type \
              [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
          }
        }
        point {
          lassign $arguments junction x y
          dict set junctions $junction [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $arguments junction x y extension
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
        via {
          lassign $arguments junction via_name
          set via [$block findVia $via_name]
          if { $via == "NULL" } {
            utl::error FLW 913 "ECO found no via $via_name for $name"
          }
          dict set junctions $junction [$encoder addVia $via]
        }
        tech_via {
          lassign $arguments junction via_name
          dict set junctions $junction [$encoder addTechVia [$tech findVia $via_name]]
        }
        rect {
          $encoder addRect {*}$arguments
        }
        iterm {
          lassign $arguments inst_name pin
          $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
        }
        default {
          utl::error FLW 914 "ECO cannot rebuild wire item $kind of $name"
        }
      }
    }
    $encoder end
    lappend copied $name
  }
  close $file
  return $copied
}

# Return the markers of a checker report as type, sources and place
proc marker_list { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
}

set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8 }]
set scratch $::env(ECO_REPORTS)/eco1_scratch
file mkdir $scratch
set fill_cells [concat {*}[lmap flavor {L R SL} { list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor \
  DECAPx1_ASAP7_75t_$flavor DECAPx2_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor DECAPx6_ASAP7_75t_$flavor \
  DECAPx10_ASAP7_75t_$flavor }]]
set added_names [lmap cell $added { $cell getName }]
set reroute $changed
set blocks {}
set max_rounds 10
for { set round 1 } { 1 } { incr round } {
  foreach net [dict values $reroute] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_def $scratch/eco1_placed.def
  set file [open $scratch/eco1_nets.txt w]
  puts $file [dict keys $reroute]
  close $file
  set file [open $scratch/eco1_blocks.txt w]
  puts $file [join $blocks "\n"]
  close $file
  exec env ECO_DEF=$scratch/eco1_placed.def ECO_NETS=$scratch/eco1_nets.txt ECO_BLOCKS=$scratch/eco1_blocks.txt ECO_WIRES=$scratch/eco1_wires.txt \
    ECO_REPORTS=$::env(ECO_REPORTS) openroad -exit -no_init -threads $threads \
    [file join [file dirname [info script]] eco_route.tcl] >@ stdout 2>@ stderr
  set copied [copy_wires $scratch/eco1_wires.txt]
  foreach name [dict keys $reroute] {
    if { $name ni $copied } {
      utl::error FLW 915 "ECO found no wires of $name in the scratch session's file"
    }
  }
  # A neighbour that the scratch router changed is a changed net from now on
  set moved 0
  foreach name $copied {
    if { ![dict exists $changed $name] } {
      dict set changed $name [$block findNet $name]
      incr moved
    }
  }
  puts "ECO round $round: routed [dict size $reroute] nets, $moved neighbours that the router changed join the changed ones"

  # Fill the free sites, then check the region that this round's nets span
  filler_placement $fill_cells
  set xs {}
  set ys {}
  foreach net [dict values $reroute] {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set margin [expr { 2 * $dbu }]
  set box [list [expr { max(0, [tcl::mathfunc::min {*}$xs] - $margin) }] [expr { max(0, [tcl::mathfunc::min {*}$ys] - $margin) }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
  set report $scratch/eco1_check_$round.rpt
  write_db $scratch/eco1_check.odb
  # One check at a time: each takes about 13 GB.
  foreach {database output} [list $scratch/eco1_check.odb $report $::env(START_DB) $scratch/eco1_start_$round.rpt] {
    exec env ECO_CHECK_DB=$database "ECO_CHECK_BOX=$box" ECO_CHECK_REPORT=$output openroad -exit -no_init \
      -threads $threads [file join [file dirname [info script]] eco_check.tcl] >@ stdout 2>@ stderr
  }

  # Judge the markers that the start layout does not have
  # The bare checker also reports markers at the edges of its tiles, which the start layout shows alike.
  set start_markers [dict create]
  foreach {all type sources place} [marker_list $scratch/eco1_start_$round.rpt] {
    dict set start_markers "$type $place" 1
  }
  set candidates {}
  foreach {all type sources place} [marker_list $report] {
    if { ![dict exists $start_markers "$type $place"] } {
      lappend candidates $type $sources $place
    }
  }

  # Check each new marker again in a box of its own, 1 um around it
  # On a box of the region's size the checker also reports markers that the same layout does not show in a
  # small box around them (same-net spacing at 3.96, 80.97 um on M3 in run 16, for example); a marker counts
  # only when its own box shows it too.
  set boxes {}
  foreach {type sources place} $candidates {
    if { ![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $place all mx0 my0 mx1 my1] } {
      utl::error FLW 932 "ECO cannot read the place of a marker: $place"
    }
    lappend boxes [list [expr { max(0, round(($mx0 - 1.0) * $dbu)) }] [expr { max(0, round(($my0 - 1.0) * $dbu)) }] \
      [expr { round(($mx1 + 1.0) * $dbu) }] [expr { round(($my1 + 1.0) * $dbu) }]]
  }
  set confirmed [dict create]
  if { $boxes != {} } {
    exec env ECO_CHECK_DB=$scratch/eco1_check.odb "ECO_CHECK_BOXES=$boxes" ECO_CHECK_REPORT=$scratch/eco1_confirm_$round \
      openroad -exit -no_init -threads $threads [file join [file dirname [info script]] eco_confirm.tcl] >@ stdout 2>@ stderr
    for { set index 0 } { $index < [llength $boxes] } { incr index } {
      set path $scratch/eco1_confirm_${round}_$index.rpt
      if { ![file exists $path] } {
        utl::error FLW 933 "ECO's check of marker box $index wrote no report"
      }
      foreach {all type sources place} [marker_list $path] {
        dict set confirmed "$type $place" 1
      }
    }
  }
  file delete $scratch/eco1_check.odb

  # Choose the nets that the next round reroutes
  # Both nets of a marker are rerouted, so that the router judges the rule between them, unless one is a
  # clock net or has more than 6 pins: rerouting such a net brought new markers all along it (run 16), so
  # it stays, and the marker's place becomes an obstruction for the other net in the scratch session.
  set markers 0
  set joined 0
  set reroute [dict create]
  foreach {type sources place} $candidates {
    if { ![dict exists $confirmed "$type $place"] } {
      puts "ECO round $round: marker $type between $sources, $place, not shown in its own box, not counted"
      continue
    }
    incr markers
    set nets {}
    foreach source [split [string trim $sources] " "] {
      lassign [split $source :] kind object
      if { $kind != "net" } {
        continue
      }
      set net [$block findNet $object]
      if { $net != "NULL" && ![$net isSpecial] && $net ni $nets } {
        lappend nets $net
      }
    }
    set small {}
    foreach net $nets {
      if { [$net getSigType] != "CLOCK" && [llength [$net getITerms]] <= 6 } {
        lappend small $net
      }
    }
    if { [llength $small] > 0 && [llength $small] < [llength $nets] } {
      regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $place all mx0 my0 mx1 my1 layer
      set bx0 [expr { round($mx0 * $dbu) }]
      set by0 [expr { round($my0 * $dbu) }]
      set bx1 [expr { max($bx0 + 2, round($mx1 * $dbu)) }]
      set by1 [expr { max($by0 + 2, round($my1 * $dbu)) }]
      lappend blocks [list $layer $bx0 $by0 $bx1 $by1]
      set nets $small
    }
    puts "ECO round $round: marker $type between $sources, $place; rerouting [lmap net $nets { $net getName }]"
    foreach net $nets {
      set object [$net getName]
      if { ![dict exists $changed $object] } {
        dict set changed $object $net
        incr joined
      }
      dict set reroute $object $net
    }
  }
  puts "ECO round $round: $markers markers that the start layout does not have, $joined nets join the changed\
    ones, [dict size $reroute] nets to reroute, [dict size $changed] changed nets in all"
  if { $markers == 0 } {
    break
  }
  if { [dict size $reroute] == 0 || $round == $max_rounds } {
    utl::warn FLW 918 "ECO left $markers markers that the start layout does not have after $round rounds"
    break
  }
  remove_fillers
}

# Tie the fill to the supplies and write the database
global_connect
check_placement -verbose
write_db $::env(ECO_DB)
puts "ECO: wrote $::env(ECO_DB)"
