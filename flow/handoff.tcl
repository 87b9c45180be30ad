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

# Read the block's derates from the constraints
# Each factor is kept by side, under * for every cell and net or under the library cell that it names.
set file [open $out/shiraz_wdb_model.sdc]
set lines [split [read $file] \n]
close $file
set derates [dict create]
foreach line [lsearch -all -inline -regexp $lines {^set_timing_derate\s}] {
  if { [regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor] } {
    dict set derates * $side $factor
  } elseif { [regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{\w+/(\w+)\}\]$} \
               $line -> side factor cell] } {
    dict set derates $cell $side $factor
  } else {
    puts "handoff: no rule to carry this derate into the model: $line"
    exit 1
  }
}
if { ![dict exists $derates * early] || ![dict exists $derates * late] } {
  puts "handoff: shiraz_wdb_model.sdc sets no early and late derate for the whole block"
  exit 1
}
dict for {name factors} $derates {
  puts "handoff: derate of $name, early [dict get $factors early], late [dict get $factors late]"
}

# Write the model of the plain delays
# write_timing_model sets the derates aside while it times the block, so this model has none of them.
set library $out/shiraz_wdb_$corner.lib
set plain_library $out/shiraz_wdb_${corner}_plain.lib
set derated_library $out/shiraz_wdb_${corner}_derated.lib
file delete $library
write_timing_model -library_name shiraz_wdb_$corner -cell_name shiraz_wdb $plain_library

# Measure the latest and the earliest path to each output
# write_timing_model gives each clock-to-output arc the latest path only, which a top would take in its hold
# analysis too. The plain arrivals of both paths are kept here by launching clock edge and output transition,
# in ps, so that each arc can get an early copy below.
unset_timing_derate
unset_output_delay [all_outputs]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set arrivals [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${edge}_from $clock -${transition}_to [all_outputs] -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1] {
          dict set arrivals [get_name $clock] $edge $transition [get_full_name [$end pin]] $delay \
            [expr { [$end data_arrival_time] * 1e12 }]
        }
      }
    }
  }
}
puts "handoff: latest and earliest paths measured to [llength [all_outputs]] outputs"

# Annotate the derated delays
# Every cell and net delay goes out as SDF, is scaled by its early factor in the minimum and by its late factor
# in the maximum, and comes back as an annotation, which the model writer keeps. The timing checks are left out
# of the copy, so that the flops' setup and hold times are computed as in the routed timing.
# read_sdf finds none of the hierarchical instances whose dividers write_sdf escapes, so the copy drops the
# escapes. It also fails to match some conditions of the kit's AO and OA cells and gives those arcs the delay
# without condition, the worst one, which would make their early delay too late. The copy's delay without
# condition is therefore the smallest minimum and the largest maximum of every condition of its arc.
proc derate_triples { line early late } {
  set pattern {\(([-+0-9.eE]+):[-+0-9.eE]*:([-+0-9.eE]+)\)|\(\)}
  set found [regexp -all -indices -inline $pattern $line]
  if { $found == {} } {
    error "handoff: no delay in the SDF line $line"
  }
  set triples {}
  set written ""
  set next 0
  foreach {match minimum maximum} $found {
    append written [string range $line $next [expr { [lindex $match 0] - 1 }]]
    set next [expr { [lindex $match 1] + 1 }]
    if { [lindex $minimum 0] < 0 } {
      lappend triples {}
      append written "()"
      continue
    }
    set values [list [expr { [string range $line {*}$minimum] * $early }] \
      [expr { [string range $line {*}$maximum] * $late }]]
    lappend triples $values
    append written [format "(%.4f::%.4f)" {*}$values]
  }
  append written [string range $line $next end]
  set arc [string trim [string range $line 0 [expr { [lindex $found 0 0 0] - 1 }]]]
  return [list $arc $triples $written]
}
proc merge_triples { kept added } {
  if { [llength $kept] != [llength $added] } {
    error "handoff: the conditions of one SDF arc have different numbers of delays"
  }
  set merged {}
  foreach old $kept new $added {
    if { $old == {} || $new == {} } {
      lappend merged [concat $old $new]
    } else {
      lappend merged [list [expr { min([lindex $old 0], [lindex $new 0]) }] \
        [expr { max([lindex $old 1], [lindex $new 1]) }]]
    }
  }
  return $merged
}
proc derate_sdf { source target derates } {
  set input [open $source]
  set output [open $target w]
  set whole [dict get $derates *]
  set factors $whole
  set depth 0
  set block 0
  set scaled 0
  while { [gets $input line] >= 0 } {
    set line [string map {"\\/" /} $line]
    set opened [regexp -all {\(} $line]
    set closed [regexp -all {\)} $line]
    if { $depth > 0 } {
      incr depth [expr { $opened - $closed }]
      continue
    }
    if { [regexp {^\s*\(TIMINGCHECK} $line] } {
      set depth [expr { $opened - $closed }]
      continue
    }
    if { [regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> type] } {
      set factors $whole
      if { [dict exists $derates $type] } {
        set factors [dict merge $whole [dict get $derates $type]]
      }
    }

    # Gather the delays of one cell or of the nets
    if { [regexp {^(\s*)\(ABSOLUTE\s*$} $line -> indent] } {
      set block 1
      set merged [dict create]
      set conditional {}
      set condition ""
      puts $output $line
      continue
    }
    if { $block && [regexp {^\s*\(COND\s} $line] } {
      set condition $line
      continue
    }
    if { $block && [regexp {^\s*\((IOPATH|INTERCONNECT)\s} $line -> kind] } {
      set pair [expr { $kind == "IOPATH" ? $factors : $whole }]
      lassign [derate_triples $line [dict get $pair early] [dict get $pair late]] arc triples written
      if { [dict exists $merged $arc] } {
        set triples [merge_triples [dict get $merged $arc] $triples]
      }
      dict set merged $arc $triples
      if { $condition != "" } {
        lappend conditional $condition $written
        set condition ""
      }
      incr scaled
      continue
    }
    if { $block && [regexp {^\s*\)\s*$} $line] } {
      dict for {arc triples} $merged {
        set values {}
        foreach triple $triples {
          lappend values [expr { $triple == {} ? "()" : [format "(%.4f::%.4f)" {*}$triple] }]
        }
        puts $output "$indent $arc [join $values { }])"
      }
      foreach {condition written} $conditional {
        puts $output $condition
        puts $output $written
      }
      set block 0
    }
    puts $output $line
  }
  close $input
  close $output
  return $scaled
}

# Scale a copy of the delays and read it back
set plain_sdf $out/shiraz_wdb_$corner.sdf
set derated_sdf $out/shiraz_wdb_${corner}_derated.sdf
write_sdf -no_timestamp -no_version -digits 4 $plain_sdf
puts "handoff: scaled [derate_sdf $plain_sdf $derated_sdf $derates] delays of [file tail $plain_sdf]"

# Leave out the warning for each unmatched condition, which the delay without condition covers
suppress_message STA 191
read_sdf $derated_sdf
file delete $plain_sdf $derated_sdf

# Check that every delay took its annotation
# An arc left out would keep its plain delay and make the model optimistic.
with_output_to_variable annotation { report_annotated_delay -cell -net }
if { ![regexp -line {^-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} [string trimright $annotation] -> total annotated missed] } {
  puts "handoff: no total in the delay annotation report"
  puts $annotation
  exit 1
}
puts "handoff: $annotated of $total delays annotated"
if { $missed != 0 } {
  puts $annotation
  exit 1
}
write_timing_model -library_name shiraz_wdb_$corner -cell_name shiraz_wdb $derated_library

# Give the end of the group that starts at a character of a Liberty text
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

# Give the timing groups of a Liberty text as {start end type outline}
# The outline is the group without its numbers, so that the groups of two models can be matched.
proc timing_groups { text } {
  set groups {}
  foreach match [regexp -all -indices -inline {timing\(\) \{} $text] {
    set start [lindex $match 0]
    set end [group_end $text $start]
    set group [string range $text $start $end]
    regexp {timing_type : (\w+);} $group -> type
    regsub -all {[-+]?[0-9][0-9.eE+-]*} $group {} outline
    lappend groups [list $start $end $type $outline]
  }
  return $groups
}

# Take the checks from the derated model
# A top derates a model's delay arcs as it derates its own cells and leaves the model's setup and hold as they
# are, so only the checks carry the block's derates.
set file [open $plain_library]
set text [read $file]
close $file
set file [open $derated_library]
set derated_text [read $file]
close $file
file delete $plain_library $derated_library
set plain_groups [timing_groups $text]
set derated_groups [timing_groups $derated_text]
if { [llength $plain_groups] != [llength $derated_groups] } {
  puts "handoff: [llength $plain_groups] timing groups in the plain model, [llength $derated_groups] in the derated one"
  exit 1
}
set pieces {}
set next 0
set checks 0
foreach plain $plain_groups derated $derated_groups {
  lassign $plain start end type outline
  if { $outline != [lindex $derated 3] } {
    puts "handoff: the two models differ in more than their values near character $start"
    exit 1
  }
  if { [regexp {^(setup|hold|recovery|removal)_} $type] } {
    lappend pieces [string range $text $next [expr { $start - 1 }]] \
      [string range $derated_text [lindex $derated 0] [lindex $derated 1]]
    set next [expr { $end + 1 }]
    incr checks
  }
}
lappend pieces [string range $text $next end]
set text [join $pieces ""]
puts "handoff: $checks check groups of [llength $plain_groups] taken from the derated model"
if { $checks == 0 } {
  exit 1
}

# Say in the header which arcs are estimates, and which carry the derates
if { $sram_inputs == {} && $sram_outputs == {} } {
  set estimates "No arc of this model runs through an SRAM, so none rests on their typical-only views."
  set listed {}
} else {
  set estimates "The arcs of the ports listed above run through an SRAM and are estimates, because the SRAMs\
    have typical-only views."
  set listed [list " * Setup and hold through an SRAM: [join $sram_inputs { }]" \
    " * Clock to output through an SRAM: [join $sram_outputs { }]"]
}
set whole [dict get $derates *]
set header [list \
  "/*" \
  " * Timing model of shiraz_wdb, functional mode, at $corner" \
  " * Written by flow/handoff.tcl from [file tail $database] and [file tail $::env(SPEF)]." \
  " * The SRAMs (fakeregfile_128x64, fakeregfile_64x64) have typical-only views, timed at every corner." \
  {*}$listed \
  " * $estimates" \
  " * Setup and hold include the block's on-chip variation (early [dict get $whole early], late\
[dict get $whole late] on cells and nets)." \
  " * The clock-to-output and clock tree arcs do not. Derate them at the top as your own cells." \
  " * Each clock-to-output arc holds the latest path, and its copy with sdf_cond \"early\" the earliest." \
  " * Each wdclk is an output of core_clk." \
  " */"]
set comment "comment : \"[string map {\" '} $estimates]\";"
if { [regsub {comment\s*:\s*"";} $text $comment text] != 1 } {
  puts "handoff: no comment attribute in [file tail $library]"
  exit 1
}

# Keep each wdclk arc to the transition that its core_clk edge drives
# wdclk falls after a rising core_clk edge and rises after a falling one. The writer fills in the other
# transition of each arc from the opposite edge, which a top would read as a wdclk fall close to the falling
# core_clk edge, so those tables are removed.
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

# Add an early copy of each clock-to-output arc
# The copy holds the earliest path, the arc's tables less the difference between the latest and the earliest
# arrival of its transition. Without a label the Liberty reader merges two arcs of one pin pair, so the copy
# carries sdf_cond "early", which a timer ignores outside SDF. It takes the copy's smaller delay in its early
# analysis and the arc's larger one in its late analysis.
proc early_copy { text start end arrivals } {
  set group [string range $text $start $end]
  set at [string last "pin(\"" $text $start]
  set head [string range $text $at [expr { $at + 100 }]]
  if { ![regexp {^pin\("([^"]+)"\)} $head -> port] || ![regexp {related_pin : "([^"]+)";} $group -> clock] } {
    error "handoff: no pin or related pin for the arc at character $start"
  }
  set edge [expr { [string match "*timing_type : rising_edge;*" $group] ? "rise" : "fall" }]
  set tables {}
  foreach {table named} [regexp -all -indices -inline {cell_(rise|fall)\(\w+\) \{[^{}]*\}} $group] {
    set tables [linsert $tables 0 $table $named]
  }
  if { $tables == {} } {
    error "handoff: no delay table for $port"
  }
  foreach {table named} $tables {
    set transition [string range $group {*}$named]
    set key [list $clock $edge $transition $port]
    if { ![dict exists $arrivals {*}$key max] || ![dict exists $arrivals {*}$key min] } {
      error "handoff: no latest and earliest path to $port $transition from the $edge of $clock"
    }
    set difference [expr { [dict get $arrivals {*}$key max] - [dict get $arrivals {*}$key min] }]
    if { $difference < 0 } {
      error "handoff: the earliest path to $port $transition arrives after the latest"
    }
    set body [string range $group {*}$table]
    regexp {values\("([^"]*)"\)} $body -> values
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr { $value - $difference }]]
    }
    regsub {values\("[^"]*"\)} $body "values(\"[join $shifted ,]\")" body
    set group [string replace $group {*}$table $body]
  }
  regsub {(timing_type : \w+;)} $group "\\1\n        sdf_cond : \"early\";" group
  return $group
}
set pieces {}
set next 0
set copies 0
foreach group [timing_groups $text] {
  lassign $group start end type
  if { $type == "rising_edge" || $type == "falling_edge" } {
    lappend pieces [string range $text $next $end] "\n      " [early_copy $text $start $end $arrivals]
    set next [expr { $end + 1 }]
    incr copies
  }
}
lappend pieces [string range $text $next end]
set text [join $pieces ""]
puts "handoff: $copies clock-to-output arcs copied for the earliest path"

set file [open $library w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
puts "handoff: wrote shiraz_wdb_$corner.lib"
