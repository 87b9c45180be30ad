# Clock tree figures

source [file join [file dirname [info script]] timing_session.tcl]
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 30.0

# Run each corner in its own session and judge both
if { ![info exists ::env(CORNER)] } {
  set database [pick_database]
  puts "clock_report: judging [file tail $database] at SS and FF"
  set lines [run_corners [file normalize [info script]] $database]
  set missed {}
  foreach corner {SS FF} {
    if { [lsearch -regexp [dict get $lines $corner] "^clock_report $corner: PASS"] < 0 } {
      lappend missed $corner
    }
  }
  if { [llength $missed] == 0 } {
    puts "CLOCK REPORT PASS: [file tail $database], insertion, skew and port registers within targets at SS and FF"
    exit 0
  }
  puts "CLOCK REPORT FAIL: [file tail $database] misses its targets at [join $missed { and }]"
  exit 1
}

# Open the corner
set corner $::env(CORNER)
open_corner $::env(DATABASE) $corner $::env(SPEF)

# Give each clock pin the early and late arrival of its rising clock edge, in ps
# The slack searches fill in the arrivals of every vertex first.
proc arrivals { pins } {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found [dict create]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if { $late == "NULL" || $early == "NULL" } {
      continue
    }
    dict set found [get_full_name $pin] [list [expr { [$early arrival] * 1e12 }] [expr { [$late arrival] * 1e12 }]]
  }
  return $found
}

# Find the registers on port paths
# A register counts when its D comes from an input or its Q reaches an output. Clocks and scan_en, which
# fans out to every scan flop and is constant in this mode, are left out. Lane launch flops are timed
# against their own wdclk pin, so they are left out too.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ni {core_clk hclk scan_en} } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if { ![string match "wdclk*" [get_full_name $port]] && ![string match "lane*" [get_full_name $port]] } {
    lappend outputs $port
  }
}
set port_cells [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Measure each clock over its sinks, the SRAM clock pins included
# Insertion is the latest late arrival and the earliest early one. Skew and the port registers' spread use the
# middle of each sink's early and late arrival, so that the 5% derates do not count as skew.
set misses {}
foreach clock {core_clk hclk} {
  set pins [all_registers -clock_pins -clock $clock]
  if { $clock == "core_clk" } {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
      lappend pins [get_pins [get_full_name $cell]/wclk]
    }
  }
  set found [arrivals $pins]
  if { [dict size $found] == 0 } {
    lappend misses "$clock reaches no sink"
    continue
  }
  set early_least 1e9
  set late_most -1e9
  set middles {}
  set port_middles {}
  dict for {name times} $found {
    lassign $times early late
    set early_least [expr { min($early_least, $early) }]
    set late_most [expr { max($late_most, $late) }]
    set middle [expr { ($early + $late) / 2 }]
    lappend middles $middle
    if { [dict exists $port_cells [file dirname $name]] } {
      lappend port_middles $middle
    }
  }
  set skew [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]
  set mean 0.0
  set spread 0.0
  if { [llength $port_middles] > 0 } {
    set mean [expr { [tcl::mathop::+ {*}$port_middles] / [llength $port_middles] }]
    foreach middle $port_middles {
      set spread [expr { max($spread, abs($middle - $mean)) }]
    }
  }
  puts [format "clock_report %s %s: insertion %.1f ps late, %.1f ps early, skew %.1f ps over %d sinks;\
    %d port registers within %.1f ps of their mean %.1f ps" $corner $clock $late_most $early_least $skew \
    [dict size $found] [llength $port_middles] $spread $mean]

  # Judge core_clk against its tree budget, and the port registers of both clocks
  if { $clock == "core_clk" && $late_most > $insertion_limit } {
    lappend misses [format "core_clk insertion %.1f ps over %.0f" $late_most $insertion_limit]
  }
  if { $clock == "core_clk" && $skew > $skew_limit } {
    lappend misses [format "core_clk skew %.1f ps over %.0f" $skew $skew_limit]
  }
  if { [llength $port_middles] == 0 } {
    lappend misses "no port registers on $clock"
  } elseif { $spread > $port_limit } {
    lappend misses [format "%s port registers %.1f ps from their mean, over %.0f" $clock $spread $port_limit]
  }
}

# Give the corner's result
if { !$::clock_tree_built } {
  lappend misses "no clock tree in [file tail $::env(DATABASE)], so the figures are those of ideal clocks"
}
if { [llength $misses] == 0 } {
  puts "clock_report $corner: PASS with $::parasitics parasitics"
} else {
  puts "clock_report $corner: MISS with $::parasitics parasitics, [join $misses {, }]"
}
