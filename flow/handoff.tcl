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
# uses, and the layers above M7, which the chip routes over the block. Each obstruction becomes the two
# rectangles of the L, and layers above the top routing layer are left free.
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
      set keep 1
      set placed 0
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        set keep [expr { [$layer getRoutingLevel] <= $top }]
      } elseif { $layer != "NULL" && [$layer getType] == "CUT" && [$layer getUpperLayer] != "NULL" } {
        set keep [expr { [[$layer getUpperLayer] getRoutingLevel] <= $top }]
      }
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
  if { $cut == 0 } {
    error "handoff: no obstruction found in $bloated"
  }
  set file [open $lef w]
  puts -nonewline $file [join $written \n]
  close $file
  puts "handoff: abstract obstructions cut to the L on $cut layers, none above $::top_layer"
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
if { $mode == "model" } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name shiraz_wdb_$corner -cell_name shiraz_wdb $out/shiraz_wdb_$corner.lib
  puts "handoff: wrote shiraz_wdb_$corner.lib"
}
