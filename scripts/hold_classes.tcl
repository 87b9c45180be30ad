# Hold buffer classes

source [file join [file dirname [info script]] timing_session.tcl]
set hold_target 5.0
set unneeded_most 5.0

# Keep the sessions' files beside the report
# A run on a copy of a database names a REPORT in a folder of its own, and its records, Liberty copy
# and extracted parasitics then stay there instead of mixing with those of the flow's database.
set report [expr { [info exists ::env(REPORT)] && $::env(REPORT) != "" ? [file normalize $::env(REPORT)] : "$::scripts_build/hold_classes.txt" }]
set ::scripts_build [file dirname $report]

# Open one corner with the flow's constraints, which hold repair worked to
# They leave scan_en free, so the SI pins are timed together with the functional paths.
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)

  open_corner $::env(DATABASE) $corner $::env(SPEF) constraints/shiraz_wdb.sdc
  set block [ord::get_db_block]
  set records [open $::env(RECORDS) w]

  # Find the buffers that hold repair inserted
  set buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]] } {
      lappend buffers [$inst getName]
    }
  }
  puts "hold_classes $corner: [llength $buffers] hold buffers"
  if { [llength $buffers] == 0 } {
    puts $records [list end 0 0]
    close $records
    puts "hold_classes $corner: no hold buffers in [file tail $::env(DATABASE)]"
    exit 0
  }

  # Give each buffer the endpoints that its output reaches
  set endpoints [dict create]
  set reached [dict create]
  set served [dict create]
  foreach name $buffers {
    set output [sta::find_pin $name/Y]
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      set endpoint [get_full_name $pin]
      dict set endpoints $endpoint $pin
      dict lappend served $endpoint $output
      dict lappend reached $name $endpoint
    }
  }
  puts "hold_classes $corner: [dict size $endpoints] endpoints behind them"

  # Give the delay that the hold buffers add along a path, from its report
  # The report shows each buffer's output with the wire into it, which stands in for the wire
  # that the buffers replaced. It goes through OpenROAD's logger, which only the logger's own
  # redirection catches.
  sta::set_report_path_format full
  proc added_delay { path_end } {
    utl::redirectStringBegin
    sta::report_path_end $path_end
    set text [utl::redirectStringEnd]
    set added 0.0
    foreach line [split $text \n] {
      if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay pin] \
             && [regexp {(^|/)hold[0-9]+/Y$} $pin] } {
        set added [expr { $added + $delay }]
      }
    }
    return $added
  }

  # Classify each endpoint by its pin and the start of its hold path through the buffers
  # The constraints give both clocks 8 ps of hold uncertainty, which is taken out of the skew.
  set hold_uncertainty 8.0
  set count 0
  foreach endpoint [dict keys $endpoints] {
    set pin [dict get $endpoints $endpoint]
    set cell port
    if { ![$pin is_top_level_port] } {
      set cell [get_property [$pin instance] ref_name]
    }
    regsub {x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$} $cell {} type
    set type $type/[$pin port_name]

    # Read each path before the next search, which frees it
    set through [lindex [find_timing_paths -path_delay min -through [dict get $served $endpoint] -to $pin] 0]
    if { $through == "" } {
      puts $records [list endpoint $endpoint other {} $type none none 0 0 0]
      continue
    }
    set start_pin [[[$through path] start_path] pin]
    set start [get_full_name $start_pin]
    set port_name [$pin port_name]
    if { [string match fakeregfile* $cell] } {
      set kind sram
    } elseif { [string match SDF* $cell] && $port_name == "SI" } {
      set kind scan
    } elseif { [$start_pin is_top_level_port] } {
      set kind port
    } elseif { $port_name == "D" && $cell != "port" } {
      set kind register
    } else {
      set kind other
    }

    # Take the buffers out of the slack arithmetically
    # A register's launch is its clock pin's early arrival, so that clock to Q counts as data.
    set added [added_delay $through]
    set through_slack [expr { [$through slack] * 1e12 }]
    set without [expr { $through_slack - $added }]
    set launch [expr { [[[$through path] start_path] arrival] * 1e12 }]
    if { ![$start_pin is_top_level_port] } {
      set clock_pin [sta::find_pin [get_full_name [$start_pin instance]]/CLK]
      if { $clock_pin != "NULL" && $clock_pin != "" } {
        set launch [expr { [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise min] arrival] * 1e12 }]
      }
    }
    set arrival [expr { [$through data_arrival_time] * 1e12 }]
    set required [expr { [$through data_required_time] * 1e12 }]
    set hold [expr { [$through margin] * 1e12 }]
    set skew [expr { $required - $hold - $hold_uncertainty - $launch }]
    set worst [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set with [expr { [$worst slack] * 1e12 }]
    if { $with < $through_slack } {
      set without [expr { min($without, $with - [added_delay $worst]) }]
    }
    puts $records [list endpoint $endpoint $kind $start $type $with $without $skew \
      [expr { $arrival - $launch - $added }] $hold]
    if { [incr count] % 1000 == 0 } {
      puts "hold_classes $corner: $count endpoints timed"
    }
  }
  foreach name $buffers {
    set reach {}
    if { [dict exists $reached $name] } {
      set reach [lsort -unique [dict get $reached $name]]
    }
    puts $records [list buffer $name $reach]
  }

  # Close the records with their counts, so that a session cut short is seen
  puts $records [list end [dict size $endpoints] [llength $buffers]]
  close $records
  puts "hold_classes $corner: records written"
  exit 0
}

# Give the verdict of a check that could not judge the layout
proc cannot_judge { reason } {
  puts "HOLD CLASSES FAIL: $reason"
  exit 1
}

# Tell whether a record field is a slack or the mark of an untimed path
proc is_slack { value } {
  return [expr { $value eq "none" || [string is double -strict $value] }]
}

# Find the database
if { [catch { pick_database } database] } {
  cannot_judge $database
}
if { ![file exists $database] } {
  cannot_judge "no database at $database"
}

# Run each corner in a session of its own at two threads, and keep its records
set given [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
puts "hold_classes: classifying the hold buffers of [file tail $database] at SS and FF"
set records [dict create]
set parasitics_used [dict create]
foreach corner {SS FF} {
  set ::env(CORNER) $corner
  set ::env(DATABASE) $database
  set ::env(SPEF) $given
  set ::env(SPEF) [pick_parasitics $database $corner]
  set ::env(RECORDS) $::scripts_build/hold_classes_$corner.records
  file mkdir $::scripts_build
  file delete $::env(RECORDS)
  dict set parasitics_used $corner [expr { $::env(SPEF) == "" ? "estimated from placement" : $::env(SPEF) }]
  set channel [open "|openroad -exit -no_init -threads 2 [file normalize [info script]] 2>@1" r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^(timing|hold_classes|Error|\[ERROR)} $line] } {
      puts $line
    }
  }
  if { [catch { close $channel }] || ![file exists $::env(RECORDS)] } {
    cannot_judge "the $corner session on [file tail $database] failed"
  }
  set file [open $::env(RECORDS)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file

  # Check every record before any is counted
  set last [lindex $lines end]
  if { ![string is list $last] || [llength $last] != 3 || [lindex $last 0] ne "end" } {
    cannot_judge "the $corner session's records end without their closing count, so the session was cut short"
  }
  set endpoint_count 0
  set buffer_count 0
  foreach line [lrange $lines 0 end-1] {
    if { ![string is list $line] } {
      cannot_judge "unparsed $corner record: [string range $line 0 100]"
    }
    set kind [lindex $line 0]
    if { $kind eq "endpoint" && [llength $line] == 10 \
           && [lindex $line 2] in {sram port register scan other} \
           && [is_slack [lindex $line 5]] && [is_slack [lindex $line 6]] \
           && [string is double -strict [lindex $line 7]] && [string is double -strict [lindex $line 8]] \
           && [string is double -strict [lindex $line 9]] } {
      incr endpoint_count
    } elseif { $kind eq "buffer" && [llength $line] == 3 } {
      incr buffer_count
    } else {
      cannot_judge "unparsed $corner record: [string range $line 0 100]"
    }
  }
  if { [lindex $last 1] != $endpoint_count || [lindex $last 2] != $buffer_count } {
    cannot_judge "the $corner session wrote $endpoint_count endpoints and $buffer_count buffers but counted\
      [lindex $last 1] and [lindex $last 2]"
  }

  # Stop when there is nothing to classify
  # Hold buffers are found by their instance names alone, so a layout without any cannot be told from a
  # repair that named its cells differently. It is not judged.
  if { $buffer_count == 0 } {
    cannot_judge "no hold buffers (instances named hold<N>) in [file tail $database], so the share that\
      neither corner needs cannot be judged"
  }
  dict set records $corner [lrange $lines 0 end-1]
}
unset ::env(CORNER)

# Compare the count with the repair log beside the results
set found_buffers 0
foreach record [dict get $records SS] {
  if { [lindex $record 0] == "buffer" } {
    incr found_buffers
  }
}
set log [file join [file dirname [string map {/results/ /logs/} $database]] 4_1_cts.log]
set logged ""
if { [file exists $log] } {
  set file [open $log]
  regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} [read $file] -> logged
  close $file
}
if { $logged == "" } {
  set count_note "no RSZ-0032 line found in $log to compare with"
} elseif { $logged == $found_buffers } {
  set count_note "as many as 4_1_cts.log reports inserted ($logged)"
} else {
  # This OpenROAD's RSZ-0032 line is no total: run 14's tree stage printed "Inserted 1 hold
  # buffers" after a repair that left 2,660, since the buffer column of its repair table
  # starts again during the repair.
  set count_note "4_1_cts.log's RSZ-0032 line reports $logged, which this OpenROAD does not give as a total, so the count is of the instances named hold<N>"
}
puts "hold_classes: $found_buffers hold buffers found, $count_note"

# Gather each endpoint's figures at both corners
set endpoint_data [dict create]
foreach corner {SS FF} {
  foreach record [dict get $records $corner] {
    if { [lindex $record 0] != "endpoint" } {
      continue
    }
    lassign $record - endpoint kind start type with without skew data hold
    if { $corner == "SS" } {
      if { $kind == "port" } {
        regsub {\[.*$} $start {} group
        regexp {^(client|fill|release|ahb)} $group -> group
        set kind [list port $group]
      }
      dict set endpoint_data $endpoint kind $kind
      dict set endpoint_data $endpoint type $type
    }
    dict set endpoint_data $endpoint $corner [list $with $without $skew $data $hold]
  }
}

# Hold both corners to the same endpoints and buffers
set buffer_names [dict create]
foreach corner {SS FF} {
  foreach record [dict get $records $corner] {
    if { [lindex $record 0] eq "buffer" } {
      dict lappend buffer_names $corner [lindex $record 1]
    }
  }
}
if { [lsort [dict get $buffer_names SS]] ne [lsort [dict get $buffer_names FF]] } {
  cannot_judge "the SS and FF sessions found different hold buffers"
}
dict for {endpoint data} $endpoint_data {
  if { ![dict exists $data kind] || ![dict exists $data FF] } {
    cannot_judge "endpoint $endpoint was timed at one corner only"
  }
}
foreach record [dict get $records SS] {
  if { [lindex $record 0] ne "buffer" } {
    continue
  }
  foreach endpoint [lindex $record 2] {
    if { ![dict exists $endpoint_data $endpoint] } {
      cannot_judge "hold buffer [lindex $record 1] reaches $endpoint, which has no timing record"
    }
  }
}

# Sort each endpoint by the corners that need its buffers
# Bypassed slack of 5 ps or more at both corners needs nothing, 0 to 5 ps only the hold target.
proc need_of { without_ss without_ff target } {
  if { $without_ss == "none" || $without_ff == "none" } {
    return none
  }
  if { $without_ss < 0 && $without_ff < 0 } {
    return both
  }
  if { $without_ff < 0 } {
    return FF
  }
  if { $without_ss < 0 } {
    return SS
  }
  if { min($without_ss, $without_ff) < $target } {
    return target
  }
  return none
}

# Join the needs of the endpoints that one buffer serves
proc join_needs { needs } {
  if { "both" in $needs || ("FF" in $needs && "SS" in $needs) } {
    return both
  }
  foreach need {FF SS target} {
    if { $need in $needs } {
      return $need
    }
  }
  return none
}

proc median { values } {
  if { [llength $values] == 0 } {
    return "-"
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr { [llength $sorted] / 2 }]]]
}

proc least { values } {
  if { [llength $values] == 0 } {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

set class_names {sram port register scan other}
set class_titles {sram "(a) SRAM inputs" port "(b) input ports" register "(c) register to register"
  scan "(d) scan shift SI" other "(e) other"}
set needs_order {none target FF SS both}
dict for {endpoint data} $endpoint_data {
  set ss [dict get $data SS]
  set ff [dict get $data FF]
  dict set endpoint_data $endpoint need [need_of [lindex $ss 1] [lindex $ff 1] $hold_target]
}

# Count buffers under each class they serve
set class_buffers [dict create]
set class_buffer_needs [dict create]
set buffer_needs [dict create]
set mixed 0
set port_group_buffers [dict create]
foreach record [dict get $records SS] {
  if { [lindex $record 0] != "buffer" } {
    continue
  }
  lassign $record - name reached
  set served_classes [dict create]
  set groups [dict create]
  foreach endpoint $reached {
    set kind [dict get $endpoint_data $endpoint kind]
    dict lappend served_classes [lindex $kind 0] [dict get $endpoint_data $endpoint need]
    if { [lindex $kind 0] == "port" } {
      dict set groups [lindex $kind 1] 1
    }
  }
  if { [dict size $served_classes] > 1 } {
    incr mixed
  }
  set all_needs {}
  dict for {class needs} $served_classes {
    dict incr class_buffers $class
    dict lappend class_buffer_needs $class [join_needs $needs]
    lappend all_needs {*}$needs
  }
  dict incr buffer_needs [join_needs $all_needs]
  foreach group [dict keys $groups] {
    dict incr port_group_buffers $group
  }
}

# Write the tables
file mkdir [file dirname $report]
set text {}
lappend text "Hold buffers of [file tail $database], written by scripts/hold_classes.tcl"
lappend text "Parasitics: SS [dict get $parasitics_used SS], FF [dict get $parasitics_used FF]"
lappend text "$found_buffers hold buffers found, $count_note. $mixed of them serve more than one class."
lappend text ""
lappend text "Slack in ps of each class's endpoints, worst of the endpoint's paths, with the hold buffers and"
lappend text "with every hold buffer bypassed (worst / median). Unpadded endpoints are reached by a hold buffer whose"
lappend text "delay is not on their worst FF path."
lappend text ""
lappend text [format "%-26s %7s %9s %8s %8s %8s %16s %16s" Class Buffers Endpoints Unpadded "With SS" "With FF" "Bypassed SS" "Bypassed FF"]
foreach class $class_names {
  set with_ss {}
  set with_ff {}
  set without_ss {}
  set without_ff {}
  set count 0
  set unpadded 0
  dict for {endpoint data} $endpoint_data {
    if { [lindex [dict get $data kind] 0] != $class } {
      continue
    }
    incr count
    lassign [dict get $data FF] with without
    if { $with != "none" && $without != "none" && abs($with - $without) < 0.01 } {
      incr unpadded
    }
    foreach corner {SS FF} {
      lassign [dict get $data $corner] with without
      if { $with != "none" } {
        lappend with_[string tolower $corner] $with
      }
      if { $without != "none" } {
        lappend without_[string tolower $corner] $without
      }
    }
  }
  set buffers_of_class [expr { [dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0 }]
  lappend text [format "%-26s %7d %9d %8d %8s %8s %16s %16s" [dict get $class_titles $class] $buffers_of_class $count $unpadded \
    [least $with_ss] [least $with_ff] "[least $without_ss] / [median $without_ss]" "[least $without_ff] / [median $without_ff]"]
}

# Write which corner needs them
lappend text ""
lappend text "Endpoints and buffers by the corner that needs them, with the buffers bypassed: none (5 ps or more at"
lappend text "both), target (0 to 5 ps, short of the +5 ps hold target only), FF only, SS only, both (negative at both)."
lappend text "A buffer takes the most demanding need among the endpoints it serves."
lappend text ""
lappend text [format "%-26s %-9s %6s %6s %6s %6s %6s" Class Count none target "FF" "SS" both]
foreach class $class_names {
  set endpoint_needs [dict create]
  dict for {endpoint data} $endpoint_data {
    if { [lindex [dict get $data kind] 0] == $class } {
      dict incr endpoint_needs [dict get $data need]
    }
  }
  set buffer_class_needs [dict create]
  if { [dict exists $class_buffer_needs $class] } {
    foreach need [dict get $class_buffer_needs $class] {
      dict incr buffer_class_needs $need
    }
  }
  foreach {label counts} [list endpoints $endpoint_needs buffers $buffer_class_needs] {
    set row [format "%-26s %-9s" [expr { $label == "endpoints" ? [dict get $class_titles $class] : "" }] $label]
    foreach need $needs_order {
      append row [format " %6d" [expr { [dict exists $counts $need] ? [dict get $counts $need] : 0 }]]
    }
    lappend text $row
  }
}
set row [format "%-26s %-9s" "All hold buffers" buffers]
foreach need $needs_order {
  append row [format " %6d" [expr { [dict exists $buffer_needs $need] ? [dict get $buffer_needs $need] : 0 }]]
}
lappend text $row

# Write the clock and data parts of the need
lappend text ""
lappend text "Clock skew against a fast data path, over the endpoints below 5 ps with the buffers bypassed."
lappend text "Skew is capture clock minus launch clock after pessimism removal, without the 8 ps uncertainty. The"
lappend text "skew share is the part of the shortfall to 5 ps that the skew covers."
lappend text ""
lappend text [format "%-26s %-6s %9s %10s %10s %10s %11s %10s" Class Corner Endpoints "Shortfall" "Skew" "Data" "Hold time" "Skew share"]
foreach class $class_names {
  foreach corner {SS FF} {
    set shortfalls {}
    set skews {}
    set datas {}
    set holds {}
    set total 0.0
    set by_skew 0.0
    dict for {endpoint data} $endpoint_data {
      if { [lindex [dict get $data kind] 0] != $class } {
        continue
      }
      lassign [dict get $data $corner] with without skew delay hold
      if { $without == "none" || $without >= $hold_target } {
        continue
      }
      set shortfall [expr { $hold_target - $without }]
      lappend shortfalls $shortfall
      lappend skews $skew
      lappend datas $delay
      lappend holds $hold
      set total [expr { $total + $shortfall }]
      set by_skew [expr { $by_skew + min($shortfall, max(0.0, $skew)) }]
    }
    if { [llength $shortfalls] == 0 } {
      continue
    }
    lappend text [format "%-26s %-6s %9d %10s %10s %10s %11s %9.0f%%" [dict get $class_titles $class] $corner \
      [llength $shortfalls] [median $shortfalls] [median $skews] [median $datas] [median $holds] \
      [expr { 100.0 * $by_skew / $total }]]
  }
}
lappend text "(medians in ps)"

# Write the port groups and the other endpoints
lappend text ""
lappend text [format "%-26s %9s %7s %16s %16s" "Input port group" Endpoints Buffers "Bypassed SS" "Bypassed FF"]
set groups [dict create]
dict for {endpoint data} $endpoint_data {
  set kind [dict get $data kind]
  if { [lindex $kind 0] == "port" } {
    dict lappend groups [lindex $kind 1] $endpoint
  }
}
foreach group [lsort [dict keys $groups]] {
  set without_ss {}
  set without_ff {}
  foreach endpoint [dict get $groups $group] {
    lappend without_ss [lindex [dict get $endpoint_data $endpoint SS] 1]
    lappend without_ff [lindex [dict get $endpoint_data $endpoint FF] 1]
  }
  lappend text [format "%-26s %9d %7d %16s %16s" $group [llength [dict get $groups $group]] \
    [dict get $port_group_buffers $group] "[least $without_ss] / [median $without_ss]" \
    "[least $without_ff] / [median $without_ff]"]
}
lappend text ""
lappend text "Endpoint pins by class"
set types [dict create]
dict for {endpoint data} $endpoint_data {
  dict incr types "[lindex [dict get $data kind] 0] [dict get $data type]"
}
set type_counts [dict create]
dict for {key count} $types {
  lassign $key class type
  regsub {\[[0-9]+\]$} $type {} type
  dict incr type_counts "$class $type" $count
}
foreach key [lsort [dict keys $type_counts]] {
  lappend text [format "  %-10s %-30s %6d" {*}$key [dict get $type_counts $key]]
}

# Judge the share of hold buffers that neither corner needs
# Parasitics estimated from placement can show how a tree stage stands, but only a routed layout with
# extracted parasitics can pass, because the target is set on the routed layout.
set judged 0
dict for {need count} $buffer_needs {
  incr judged $count
}
if { $judged != $found_buffers } {
  cannot_judge "$judged of [file tail $database]'s $found_buffers hold buffers were classified"
}
set unneeded [expr { [dict exists $buffer_needs none] ? [dict get $buffer_needs none] : 0 }]
set share [expr { 100.0 * $unneeded / $found_buffers }]
set figure [format "%s, %d of %d hold buffers (%.1f%%) needed by neither corner at +%.0f ps, limit %.0f%%" \
  [file tail $database] $unneeded $found_buffers $share $hold_target $unneeded_most]
set routed [expr { [dict get $parasitics_used SS] ne "estimated from placement" \
  && [dict get $parasitics_used FF] ne "estimated from placement" }]
if { $share > $unneeded_most } {
  set verdict "HOLD CLASSES FAIL: $figure"
  if { !$routed } {
    append verdict ", parasitics estimated from placement"
  }
} elseif { !$routed } {
  set verdict "HOLD CLASSES FAIL: $figure, within the limit but not judged, since the database is not routed"
} else {
  set verdict "HOLD CLASSES PASS: $figure"
}

# Write the report and the verdict
lappend text "" $verdict
set file [open $report w]
puts $file [join $text \n]
close $file

# Print the tables a line at a time
# OpenROAD's console repeated part of a text of about 4 kB printed in one piece.
foreach line [lrange $text 0 end-1] {
  puts $line
}
puts "hold_classes: table written to $report"
puts $verdict
exit [expr { [string match "HOLD CLASSES PASS:*" $verdict] ? 0 : 1 }]
