# Hand-off views of the routed block
#
# Without CORNER, runs one session per view and checks that each wrote its file:
#   - each mode's SDC at TT, written back by the timing engine with its port budgets resolved, so that it needs
#     none of the helpers that the project's constraints source;
#   - the abstract LEF, with its obstructions cut to the L and to the layers that the block uses;
#   - a Liberty timing model of the functional mode at SS, TT and FF, one corner a session.
# With CORNER (SS, TT or FF) and MODE (func, shift or model), it is one of those sessions.
# HANDOFF is the folder to write, DATABASE the routed database and SPEF its parasitics (see timing_session.tcl).

source [file join [file dirname [info script]] .. scripts timing_session.tcl]
set out [file normalize $::env(HANDOFF)]

# The flow routes on M2 to M7 (MAX_ROUTING_LAYER in flow/config.mk), and the floorplan check holds every pin and
# supply shape to M7 or below.
set ::top_layer M7

if { ![info exists ::env(CORNER)] } {
  set database [pick_database]
  file mkdir $out
  puts "handoff: views of [file tail $database] into $out"
  set failed {}
  set given [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
  foreach {corner mode} {TT func TT shift SS model TT model FF model} {
    set ::env(CORNER) $corner
    set ::env(MODE) $mode
    set ::env(DATABASE) $database
    set ::env(SPEF) $given
    set ::env(SPEF) [pick_parasitics $database $corner]
    puts "handoff: $mode session at $corner"
    if { [catch { exec openroad -exit -no_init -threads 4 [file normalize [info script]] >@stdout 2>@1 }] } {
      lappend failed "$mode/$corner"
    }
  }
  set expected {shiraz_wdb_func.sdc shiraz_wdb_shift.sdc shiraz_wdb.lef shiraz_wdb_SS.lib shiraz_wdb_TT.lib \
    shiraz_wdb_FF.lib}
  foreach name $expected {
    if { ![file exists $out/$name] || [file size $out/$name] == 0 } {
      lappend failed $name
    }
  }
  file delete $out/shiraz_wdb_model.sdc
  if { $failed != {} } {
    puts "HANDOFF FAIL: [join $failed {, }]"
    exit 1
  }
  puts "handoff: wrote [join $expected {, }]"
  exit 0
}

# Cut the abstract's obstructions to the L
# The abstract writer obstructs the whole bounding box on every layer, including the notch, which the scheduler
# uses, the layers above M7, which the chip routes over the block, and the implant, well and device layers,
# which a top-level placer would take for blockages. Each obstruction on M1 to M7 becomes the two rectangles
# of the L, and every other layer is left out.
proc write_l_abstract { bloated lef } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [expr { double([$block getDbUnitsPerMicron]) }]
  set points [[$block getDieAreaPolygon] getPoints]
  set box [$block getDieArea]
  set xs {}
  set ys {}
  set corners {}
  for { set i 0 } { $i < [$points size] } { incr i } {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  set corners [lsort -unique $corners]
  if { [llength $corners] != 6 } {
    error "handoff: the die has [llength $corners] corners, not the six of an L"
  }

  # The inner corner lies strictly inside the box, and the notch runs from it to the box corner that is missing
  foreach corner $corners {
    lassign $corner x y
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      set inner $corner
    }
  }
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      if { [lsearch -exact $corners [list $x $y]] < 0 } {
        set missing [list $x $y]
      }
    }
  }
  set notch_x [lsort -integer [list [lindex $inner 0] [lindex $missing 0]]]
  set notch_y [lsort -integer [list [lindex $inner 1] [lindex $missing 1]]]
  if { [lindex $notch_x 0] == [$box xMin] } {
    set leg [list [lindex $notch_x 1] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set leg [list [$box xMin] [$box yMin] [lindex $notch_x 0] [$box yMax]]
  }
  if { [lindex $notch_y 0] == [$box yMin] } {
    set arm [list [lindex $notch_x 0] [lindex $notch_y 1] [lindex $notch_x 1] [$box yMax]]
  } else {
    set arm [list [lindex $notch_x 0] [$box yMin] [lindex $notch_x 1] [lindex $notch_y 0]]
  }
  set rectangles {}
  foreach rectangle [list $leg $arm] {
    set microns {}
    foreach value $rectangle {
      lappend microns [format %.3f [expr { $value / $unit }]]
    }
    lappend rectangles "     RECT  [join $microns { }] ;"
  }

  # Rewrite the obstruction section
  set top [[$tech findLayer $::top_layer] getRoutingLevel]
  set file [open $bloated]
  set lines [split [read $file] \n]
  close $file
  set written {}
  set inside 0
  set keep 1
  set cut 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set inside 1
    } elseif { $inside && [regexp {^\s*END\s*$} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] } {
      set layer [$tech findLayer $name]
      set keep [expr { $layer != "NULL" && [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top }]
      set placed 0
      if { !$keep } {
        continue
      }
    } elseif { $inside && [regexp {^\s*RECT\s} $line] } {
      if { $keep && !$placed } {
        lappend written {*}$rectangles
        set placed 1
        incr cut
      }
      continue
    } elseif { $inside && !$keep } {
      continue
    }
    lappend written $line
  }
  if { $cut != $top } {
    error "handoff: obstructions on $cut layers of $bloated, not on the $top layers M1 to $::top_layer"
  }
  set file [open $lef w]
  puts -nonewline $file [join $written \n]
  close $file
  puts "handoff: abstract obstructions cut to the L on $cut layers, M1 to $::top_layer"
}

# One session
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)

# The timing models read the functional SDC without the input drivers
# write_timing_model would count the driving cell of the clock ports into every arc.
if { $mode == "model" } {
  open_corner $database $corner $::env(SPEF) $out/shiraz_wdb_model.sdc
} else {
  open_corner $database $corner $::env(SPEF) $mode
}
if { !$::clock_tree_built || $::parasitics != "extracted" } {
  puts "handoff: [file tail $database] is not routed with extracted parasitics"
  exit 1
}

# Write each mode's SDC, and the abstract
if { $mode != "model" } {
  write_sdc -no_timestamp -digits 3 $out/shiraz_wdb_$mode.sdc
  puts "handoff: wrote shiraz_wdb_$mode.sdc"
}
if { $mode == "func" } {
  set file [open $out/shiraz_wdb_func.sdc]
  set lines [split [read $file] \n]
  close $file
  set file [open $out/shiraz_wdb_model.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
  close $file
  write_abstract_lef -bloat_occupied_layers $out/shiraz_wdb_bloated.lef
  write_l_abstract $out/shiraz_wdb_bloated.lef $out/shiraz_wdb.lef
  file delete $out/shiraz_wdb_bloated.lef
  puts "handoff: wrote shiraz_wdb.lef"
}

# Write the timing model of the corner
# The model starts the clocks at the block's pins, with no source latency of its own.
if { $mode != "model" } {
  exit 0
}
set_clock_latency -source 0 [all_clocks]

# Time wdclk from core_clk
# The lane clocks are generated at the wdclk pins, so the model writer would relate each wdclk to itself, an
# arc that Liberty readers reject. Without them each wdclk is a clock-to-output arc of core_clk, and the lane
# data keeps its arcs from core_clk. The top defines the lane clocks on the instance's pins again.
unset_output_delay [get_ports lane*_data*]
delete_generated_clock [get_clocks wdclk*]

# Find the ports whose paths run through an SRAM pin
# The SRAMs have a typical view only, so any arc through them is an estimate at SS and FF.
proc port_names { pins } {
  set names {}
  foreach pin $pins {
    if { [$pin is_top_level_port] && ![sta::is_clock_src $pin] } {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -dictionary $names]
}
set srams [get_cells -filter "ref_name =~ fakeregfile_*" *]
set sram_inputs [port_names [get_fanin -to [get_pins -of_objects $srams -filter "direction == input"] \
  -startpoints_only -flat]]
set sram_outputs [port_names [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] \
  -endpoints_only -flat]]
puts "handoff: [llength $srams] SRAMs, [llength $sram_inputs] inputs and [llength $sram_outputs] outputs time through them"

set library $out/shiraz_wdb_$corner.lib
write_timing_model -library_name shiraz_wdb_$corner -cell_name shiraz_wdb $library

# Say in the header which arcs are estimates
if { $sram_inputs == {} && $sram_outputs == {} } {
  set estimates "No arc of this model runs through an SRAM, so none rests on their typical-only views."
  set listed {}
} else {
  set estimates "The arcs of the ports listed above run through an SRAM and are estimates, because the SRAMs\
    have typical-only views."
  set listed [list " * Setup and hold through an SRAM: [join $sram_inputs { }]" \
    " * Clock to output through an SRAM: [join $sram_outputs { }]"]
}
set header [list \
  "/*" \
  " * Timing model of shiraz_wdb, functional mode, at $corner" \
  " * Written by flow/handoff.tcl from [file tail $database] and [file tail $::env(SPEF)]." \
  " * The SRAMs (fakeregfile_128x64, fakeregfile_64x64) have typical-only views, timed at every corner." \
  {*}$listed \
  " * $estimates" \
  " * The arcs carry none of the block's 5% on-chip variation, and each wdclk is an output of core_clk." \
  " */"]
set file [open $library]
set text [read $file]
close $file
set comment "comment : \"[string map {\" '} $estimates]\";"
if { [regsub {comment\s*:\s*"";} $text $comment text] != 1 } {
  puts "handoff: no comment attribute in [file tail $library]"
  exit 1
}

# Keep each wdclk arc to the transition that its core_clk edge drives
# wdclk falls after a rising core_clk edge and rises after a falling one. The writer fills in the other
# transition of each arc from the opposite edge, which a top would read as a wdclk fall close to the falling
# core_clk edge, so those tables are removed.
proc group_end { text start } {
  set depth 0
  for { set i [string first "\{" $text $start] } { $i < [string length $text] } { incr i } {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        if { [incr depth -1] == 0 } {
          return $i
        }
      }
    }
  }
  error "handoff: unbalanced group at character $start"
}
set removed 0
foreach lane {0 1 2 3} {
  set start [string first "pin(\"wdclk\[$lane\]\")" $text]
  if { $start < 0 } {
    puts "handoff: no pin wdclk\[$lane\] in [file tail $library]"
    exit 1
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]
  set groups [lreverse [regexp -all -indices -inline {timing\(\) \{} $pin]]
  foreach group $groups {
    set first [lindex $group 0]
    set last [group_end $pin $first]
    set arc [string range $pin $first $last]
    if { [string match "*timing_type : rising_edge;*" $arc] } {
      incr removed [regsub -all {\s*(cell_rise|rise_transition)\(\w+\) \{[^{}]*\}} $arc {} arc]
    } elseif { [string match "*timing_type : falling_edge;*" $arc] } {
      incr removed [regsub -all {\s*(cell_fall|fall_transition)\(\w+\) \{[^{}]*\}} $arc {} arc]
    }
    set pin [string replace $pin $first $last $arc]
  }
  set text [string replace $text $start $end $pin]
}
if { $removed != 16 } {
  puts "handoff: removed $removed wdclk tables from [file tail $library], not 16"
  exit 1
}

set file [open $library w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
puts "handoff: wrote shiraz_wdb_$corner.lib"
