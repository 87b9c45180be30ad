# Scan chain tracing

# Name the input port whose clock reaches a pin
# The walk goes back through buffers, inverters and clock gates, so it serves before and
# after the clock tree is built. An empty name means that no port was reached.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List the scan inputs and output ports that a net reaches
# Buffers and inverters that repair inserts on the way are passed through. Each entry is
# {flop INSTANCE INVERSIONS} or {port NAME INVERSIONS}.
proc scan_targets { net } {
  set targets {}
  set pending [list [list $net 0]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if { $net == "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend targets [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match "SDFH*" $master] && $pin == "SI" } {
        lappend targets [list flop $inst $inversions]
      } elseif { [regexp {^(BUF|HB)} $master] && $pin == "A" } {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif { [regexp {^INV} $master] && $pin == "A" } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
      }
    }
  }
  return $targets
}

# Follow chain k from scan_in[k] to its end
# Returns a dict: flops (in shift order), end (the port reached, or empty), inversions
# (every flop's QN and every inverter on the way) and error (empty on a clean chain).
proc trace_chain { index } {
  set block [ord::get_db_block]
  set result [dict create flops {} end "" inversions 0 error ""]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm == "NULL" } {
    dict set result error "no port scan_in\[$index\]"
    return $result
  }
  set net [$bterm getNet]
  set inversions 0
  set seen [dict create]
  while { 1 } {
    set targets [scan_targets $net]
    if { [llength $targets] != 1 } {
      dict set result error "[llength $targets] scan targets after [llength [dict get $result flops]] flops"
      return $result
    }
    lassign [lindex $targets 0] kind object stages
    incr inversions $stages
    if { $kind == "port" } {
      dict set result end $object
      dict set result inversions $inversions
      return $result
    }
    if { [dict exists $seen [$object getName]] } {
      dict set result error "loop at [$object getName]"
      return $result
    }
    dict set seen [$object getName] 1
    dict lappend result flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
}
