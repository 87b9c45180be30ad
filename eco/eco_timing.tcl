# ECO 1 timing on the routed ECO database

source [file join [file dirname [info script]] .. scripts timing_session.tcl]

# Run SS and FF in sessions of their own, each in both modes
if { ![info exists ::env(CORNER)] } {
  set database [pick_database]
  puts "eco_timing: judging [file tail $database] at SS and FF"
  set missing 0
  set failing 0
  foreach mode {func shift} {
    set ::env(ECO_MODE) $mode
    set lines [run_corners [file normalize [info script]] $database]
    foreach corner {SS FF} {
      set found [lsearch -all -inline -regexp [dict get $lines $corner] "^eco_timing $corner $mode "]
      puts [join $found \n]
      if { [llength $found] < 4 } {
        puts "eco_timing: $corner $mode lines missing"
        incr missing
      }
      foreach line $found {
        if { [regexp { eco \w+: .* worst slack (-[0-9.]+) ps} $line] } {
          incr failing
        }
      }
    }
  }
  if { $missing > 0 || $failing > 0 } {
    puts "ECO TIMING FAIL: $failing negative slacks on the ECO's paths, $missing sessions incomplete"
    exit 1
  }
  puts "ECO TIMING PASS: the ECO's paths meet setup and hold at SS and FF in both modes"
  exit 0
}

set corner $::env(CORNER)
set mode $::env(ECO_MODE)
open_corner [pick_database] $corner $::env(SPEF) $mode

# Report the paths through the ECO's cells, and the block's worst
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "eco_cause_*" $name] || [string match "*cause_clear_*" $name] } {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
}
foreach delay {max min} {
  set check [expr { $delay == "max" ? "setup" : "hold" }]
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  set worst "none"
  set worst_path ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "none" || $slack < $worst } {
      set worst $slack
      set worst_path [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "eco_timing %s %s eco %s: %d paths, worst slack %s ps at %s" $corner $mode $check \
    [llength $paths] [expr { $worst == "none" ? "none" : [format %.1f $worst] }] $worst_path]
  set all [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts [format "eco_timing %s %s block %s: worst slack %s ps" $corner $mode $check \
    [expr { [llength $all] ? [format %.1f [get_property [lindex $all 0] slack]] : "none" }]]
  if { $worst != "none" && $worst < 5.0 } {
    report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {slew cap} \
      -group_path_count 3 -endpoint_path_count 1
  }
}
