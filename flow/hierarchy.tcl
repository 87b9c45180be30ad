# Module instances

# List the paths of the instances whose module name matches a pattern
# The flat database keeps instance paths but not module names, so they are read from the
# hierarchical netlist that synthesis wrote. Paths use / between levels, as in the database.
proc module_instances { netlist top pattern } {
  set file [open $netlist]
  set children [dict create]
  set module ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^module\s+(\S+)\s*\(} $line -> name] } {
      set module [string trimleft $name "\\"]
      dict set children $module {}
    } elseif { [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type instance] } {
      dict lappend children $module [list [string trimleft $type "\\"] [string trimleft $instance "\\"]]
    }
  }
  close $file

  set matches {}
  set pending [list [list $top ""]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach child [dict get $children $module] {
      lassign $child type instance
      if { ![dict exists $children $type] } {
        continue
      }
      set child_path [string trimleft "$path/$instance" "/"]
      if { [regexp $pattern $type] } {
        lappend matches $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $matches
}
