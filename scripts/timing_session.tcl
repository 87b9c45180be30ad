# Timing sessions, one per corner

set ::project [file dirname [file dirname [file join [pwd] [info script]]]]
if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::platform $::env(FLOW_HOME)/platforms/asap7
set ::results $::project/build/flow/results/asap7/shiraz_wdb/base
set ::scripts_build $::project/build/scripts

# Name the database to judge: DATABASE if set, else the latest stage that the flow has written
proc pick_database { } {
  if { [info exists ::env(DATABASE)] && $::env(DATABASE) != "" } {
    return [file join [pwd] $::env(DATABASE)]
  }
  foreach stage {6_final 5_route 4_cts 3_place} {
    if { [file exists $::results/$stage.odb] } {
      return $::results/$stage.odb
    }
  }
  error "no database in $::results"
}

# Tell whether a database in this session has routed wires
proc is_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Name the parasitics of a routed database at a corner
# SPEF if set, else the sign-off run's SPEF of the corner when it is newer than the database, else one
# extracted here with the kit's rules. An unrouted database gets none and is estimated from placement.
proc pick_parasitics { database corner } {
  if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
    return [file join [pwd] $::env(SPEF)]
  }
  foreach spef [glob -nocomplain $::project/build/signoff/shiraz_wdb/parasitics/$corner.spef \
                  $::project/build/signoff/shiraz_wdb/parasitics/*_$corner.spef] {
    if { [file mtime $spef] >= [file mtime $database] } {
      return $spef
    }
  }
  set own $::scripts_build/parasitics/[file rootname [file tail $database]].spef
  if { [file exists $own] && [file mtime $own] >= [file mtime $database] } {
    return $own
  }
  if { [ord::get_db_block] == "NULL" } {
    read_db $database
  }
  if { ![is_routed] } {
    return ""
  }
  puts "timing: extracting parasitics of $database with the kit's rules"
  file mkdir [file dirname $own]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $own
  if { ![file exists $own] } {
    error "extraction of $database wrote no parasitics"
  }
  return $own
}

# Run a script once for each corner in a session of its own, printing its lines as they come
# Returns the lines of each corner's session, by corner.
proc run_corners { script database } {
  set lines [dict create]
  set given [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
  foreach corner {SS FF} {
    set ::env(CORNER) $corner
    set ::env(DATABASE) $database
    set ::env(SPEF) $given
    set ::env(SPEF) [pick_parasitics $database $corner]
    set channel [open "|openroad -exit -no_init -threads 4 $script 2>@1" r]
    dict set lines $corner {}
    while { [gets $channel line] >= 0 } {
      if { [regexp {^(timing|clock_report|lane_skew|Error|\[ERROR)} $line] } {
        puts $line
      }
      dict lappend lines $corner $line
    }
    if { [catch { close $channel }] } {
      puts "timing: the $corner session failed"
    }
  }
  return $lines
}

# Open one corner with sign-off's settings, in the functional mode unless shift or an SDC file is named
# Sets ::parasitics (extracted or estimated) and ::clock_tree_built.
proc open_corner { database corner spef { mode func } } {
  puts "timing: reading $database at $corner"

  # Mend the kit's clock gate arcs in a copy of its sequential Liberty
  # The falling arc's condition would also disable the default arc, so a gate whose enable is held
  # at 1 by case analysis would pass no rising edge and leave the lanes untimed.
  suppress_message STA 1212
  set liberty $::scripts_build/liberty
  file mkdir $liberty
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    set name asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set file [open $::platform/lib/NLDM/$name]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $liberty/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $liberty/$name
  }
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $::platform/lib/NLDM/$name.lib
  }
  read_db $database
  set block [ord::get_db_block]
  if { $spef == "" && [is_routed] } {
    error "routed database without parasitics"
  }
  read_parasitics $spef
  estimate_unrouted $spef

  # Tell whether the clock tree is built
  # Before the tree, the core_clk port drives every register directly.
  set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
  set ::clock_tree_built [expr { $clock_loads < 100 }]
  puts "timing: core_clk port drives $clock_loads pins,\
    [expr { $::clock_tree_built ? "clock tree built" : "no clock tree, clocks ideal" }]"

  # Read the mode's constraints from the project's root, with OCV and propagated clocks
  set here [pwd]
  cd $::project
  if { [file extension $mode] == ".sdc" } {
    uplevel #0 [list source $mode]
  } else {
    uplevel #0 [list source constraints/shiraz_wdb_$mode.sdc]
  }
  cd $here
  if { $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation

  # Annotate the parasitics again, so that the port loads reach the reduced nets
  read_parasitics $spef
  if { $spef != "" } {
    set ::parasitics extracted
  } else {
    estimate_unrouted $spef
    puts "timing: parasitics estimated from placement"
    set ::parasitics estimated
  }
}

# Estimate an unrouted database's wires from its placement
# This runs before the constraints are read as well as after. The port budgets count from the
# register whose clock arrives nearest the mean, and the constraints choose that register when
# they are read: chosen without wire parasitics, it arrived 7.7 ps after the mean at FF and 4.2 ps
# at SS on run 14's tree database once the wires were estimated, which made every input port's
# hold slack that much too large.
proc estimate_unrouted { spef } {
  if { $spef != "" } {
    return
  }
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) $::platform
  }
  source $::project/flow/parasitics.tcl
  estimate_parasitics -placement
}

# Read a SPEF file with its own hierarchy divider
proc read_parasitics { spef } {
  if { $spef == "" } {
    return
  }
  puts "timing: reading parasitics $spef"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
