# Power recovery by flavor

# Return the worst setup slack over a cell's pins, in ps
# The pins are found by name, since get_cells matches a name against every cell.
proc cell_setup_slack { inst } {
  set worst 1e9
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if { $pin == "NULL" || $pin == "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Return whether recovery may change a cell
# Clock cells, clock gates and kept cells stay as they are, so the tree and the lanes keep
# their skew. Flops stay too: their flavor sets the scan and port-register hold that the
# repairs before this one worked to.
proc recoverable { inst } {
  set master [$inst getMaster]
  if { [$inst isDoNotTouch] || [$master isSequential] || [$master getType] != "CORE" } {
    return 0
  }
  if { [string match "ICG*" [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 0
    }
  }
  return 1
}

# Move cells with spare setup slack one flavor slower
# Every cell of flavor FROM whose pins all keep GUARD ps above MARGIN moves to flavor TO at
# once. Cells on the paths that then end under MARGIN move back, pass by pass, until no
# path ends under it. The swap keeps each cell's layout, so it serves on routed wires too.
# REFRESH gives the parasitics back to the nets of changed cells, which a swap leaves
# without wire: after 17,000 swaps without it, no endpoint read under the margin.
proc recover_flavor { from to margin guard refresh } {
  set block [ord::get_db_block]
  set chosen {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp "^(.*_ASAP7_75t_)$from\$" $name -> base] || ![recoverable $inst] } {
      continue
    }
    set target [[ord::get_db] findMaster $base$to]
    if { $target == "NULL" || [cell_setup_slack $inst] < $margin + $guard } {
      continue
    }
    lappend chosen $inst $name $target
  }

  # Swap only once every slack is read, since each swap makes the next read time the block again
  set swapped [dict create]
  foreach {inst name target} $chosen {
    dict set swapped [$inst getName] [list $inst $name]
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells [$target getName]] 0]
  }
  uplevel #0 $refresh
  puts "Recovery $from to $to: [dict size $swapped] cells moved with at least [expr { $margin + $guard }] ps of setup slack"

  # Move back the cells of paths that fell under the margin
  for { set pass 0 } { $pass < 10 } { incr pass } {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    set back [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if { $cell == "" } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if { $inst != "NULL" && [dict exists $swapped [$inst getName]] } {
          dict set back [$inst getName] $inst
        }
      }
    }
    dict for {name inst} $back {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells [lindex [dict get $swapped $name] 1]] 0]
      dict unset swapped $name
    }
    set restored [dict size $back]
    if { $restored > 0 } {
      uplevel #0 $refresh
    }
    puts "Recovery $from to $to pass $pass: [llength $paths] endpoints under $margin ps, $restored cells moved back"
    if { $restored == 0 } {
      break
    }
  }
  puts "Recovery $from to $to: [dict size $swapped] cells kept on $to"
  return [dict size $swapped]
}

# Count the logic cells of each flavor
proc report_flavors { label } {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "CORE*" [[$inst getMaster] getType]] && ![string match "*TAP*" [[$inst getMaster] getName]] \
           && [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor] } {
      dict incr counts $flavor
    }
  }
  set total [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]
  puts [format "Flavors %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $label $total [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr { $total ? 100.0 * [dict get $counts SL] / $total : 0 }]]
}
