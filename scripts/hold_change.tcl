# Hold slack change between two stages

# Read the bypassed hold slack of every endpoint in a hold_classes record file
proc read_records { path } {
  set slacks [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { [lindex $line 0] != "endpoint" } {
      continue
    }
    if { [llength $line] != 10 } {
      puts "hold_change: unreadable record in $path: [string range $line 0 80]"
      exit 1
    }
    lassign $line - endpoint kind - - - without
    if { $without != "none" } {
      dict set slacks $endpoint [list $kind $without]
    }
  }
  close $file
  if { [dict size $slacks] == 0 } {
    puts "hold_change: no endpoint records in $path"
    exit 1
  }
  return $slacks
}

proc share { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { min([llength $sorted] - 1, int($fraction * [llength $sorted])) }]]
}

# Compare the early and late records at each corner
# Arguments: EARLY_SS EARLY_FF LATE_SS LATE_FF, each a hold_classes_CORNER.records file.
if { [llength $argv] != 4 } {
  puts "usage: tclsh scripts/hold_change.tcl EARLY_SS EARLY_FF LATE_SS LATE_FF"
  exit 1
}
puts "Change of each endpoint's hold slack with the hold buffers bypassed, late stage minus early stage, in ps"
puts [format "%-6s %-10s %9s %8s %8s %8s %8s" Corner Class Endpoints Median 5% 95% Least]
foreach corner {SS FF} early_path [lrange $argv 0 1] late_path [lrange $argv 2 3] {
  puts "hold_change: reading $early_path and $late_path"
  set early [read_records $early_path]
  set late [read_records $late_path]
  set changes [dict create]
  dict for {endpoint data} $late {
    if { [dict exists $early $endpoint] } {
      set change [expr { [lindex $data 1] - [lindex [dict get $early $endpoint] 1] }]
      dict lappend changes [lindex $data 0] $change
      dict lappend changes all $change
    }
  }
  foreach kind [concat [lsort [lsearch -all -inline -not [dict keys $changes] all]] all] {
    set values [dict get $changes $kind]
    set sorted [lsort -real $values]
    puts [format "%-6s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $corner $kind [llength $values] [share $values 0.5] \
      [share $values 0.05] [share $values 0.95] [lindex $sorted 0]]
  }
}
