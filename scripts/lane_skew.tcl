# Lane skew table

source [file join [file dirname [info script]] timing_session.tcl]
set window 40.0

# Run each corner in its own session, then print and write the table
if { ![info exists ::env(CORNER)] } {
  set database [pick_database]
  puts "lane_skew: judging [file tail $database] at SS and FF"
  set lines [run_corners [file normalize [info script]] $database]
  set layout "%-4s %-6s %8s %8s %8s %8s %8s  %-9s %s"
  set rows {}
  set misses 0
  foreach corner {SS FF} {
    set parasitics unknown
    set clocks unknown
    foreach line [dict get $lines $corner] {
      regexp {^lane_skew [A-Z]+ parasitics (\w+), clocks (\w+)} $line -> parasitics clocks
    }
    for { set lane 0 } { $lane < 4 } { incr lane } {
      set row [lsearch -inline -regexp [dict get $lines $corner] "^lane_skew $corner lane $lane "]
      if { [regexp {late (\S+) early (\S+) setup (\S+) hold (\S+) ocv (\S+)} $row -> late early setup hold ocv] } {
        set result [expr { $setup >= 0 && $hold >= 0 ? "inside" : "outside" }]
        set figures [list [format %+.1f $late] [format %+.1f $early] [format %.1f $setup] [format %.1f $hold] \
          [format %.1f $ocv]]
      } else {
        set result missing
        set figures {- - - - -}
      }

      # Judge no lane on ideal clocks, which leave out the gate and inverter ahead of wdclk
      if { $result != "missing" && $clocks != "propagated" } {
        set result unjudged
      }
      if { $result != "inside" } {
        incr misses
      }
      lappend rows [format $layout $lane $corner {*}$figures $result "$parasitics, $clocks clocks"]
    }
  }

  # Write the table
  set table [list \
    "# Data-to-wdclk skew per lane, written by scripts/lane_skew.tcl from [file tail $database]" \
    "# Skew is the data arrival minus the wdclk arrival at the pins over the lane's 64 bits, in ps, after CRPR." \
    "# Slack is against the window of +-[format %.0f $window] ps with the constraints' clock uncertainty." \
    "# Data and wdclk share the path from core_clk to the lane gate's output. OCV is the part of the window that" \
    "# the 5% derate takes on the rest: the skew spread with the derate less the spread without it." \
    [format $layout lane corner late early setup hold ocv result parasitics] \
    {*}$rows]
  file mkdir $::scripts_build
  set file [open $::scripts_build/lane_skew.txt w]
  puts $file [join $table \n]
  close $file
  puts [join $table \n]
  if { $misses == 0 } {
    puts "LANE SKEW PASS: [file tail $database], every lane within +-[format %.0f $window] ps at SS and FF"
    exit 0
  }
  puts "LANE SKEW FAIL: [file tail $database], $misses of 8 entries outside the window, missing or unjudged"
  exit 1
}

# Open the corner
set corner $::env(CORNER)
open_corner $::env(DATABASE) $corner $::env(SPEF)
puts "lane_skew $corner parasitics $::parasitics, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# Give the worst setup and hold slack over a lane's 64 data pins, in ps
# Each pin must have a constrained path, or the lane has no figure.
proc lane_slacks { lane } {
  set ports [get_ports "lane${lane}_data*"]
  set worst {}
  foreach side {max min} {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if { [llength $ends] != 64 } {
      return {}
    }
    set least 1e9
    foreach end $ends {
      set least [expr { min($least, [$end slack] * 1e12) }]
    }
    lappend worst $least
  }
  return $worst
}

# Measure each lane against the window, then again without uncertainty for the skew itself
# Setup compares late data with the early wdclk edge, and hold early data with the late edge.
set slacks [dict create]
for { set lane 0 } { $lane < 4 } { incr lane } {
  dict set slacks $lane [lane_slacks $lane]
}
set_clock_uncertainty 0 [get_clocks wdclk*]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set bare [lane_slacks $lane]
  set checked [dict get $slacks $lane]
  if { [llength $bare] != 2 || [llength $checked] != 2 } {
    puts "lane_skew $corner lane $lane has data pins without a constrained path"
    continue
  }
  dict set slacks $lane [list {*}$checked {*}$bare]
}

# Measure again without on-chip variation
# The lane's data and wdclk share the path up to the lane gate's output, and the 5% derate
# acts on what follows. The part of the window that it takes is the spread with the derate
# less the spread without it.
unset_timing_derate
for { set lane 0 } { $lane < 4 } { incr lane } {
  if { [llength [dict get $slacks $lane]] != 4 } {
    continue
  }
  lassign [dict get $slacks $lane] setup hold setup_bare hold_bare
  set nominal [lane_slacks $lane]
  if { [llength $nominal] != 2 } {
    puts "lane_skew $corner lane $lane has data pins without a constrained path"
    continue
  }
  lassign $nominal setup_nominal hold_nominal
  set ocv [expr { ($setup_nominal + $hold_nominal) - ($setup_bare + $hold_bare) }]
  puts [format "lane_skew %s lane %d late %.1f early %.1f setup %.1f hold %.1f ocv %.1f" $corner $lane \
    [expr { $window - $setup_bare }] [expr { $hold_bare - $window }] $setup $hold $ocv]
}
