# Scan chain stitching

source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
# Every SDFH flop is a scan flop, because the swap left synchronizers and lane launch
# flops plain. Chains 0 to 7 take core_clk and chain 8 takes hclk.
set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$port'."
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 942 "Scan flop [$inst getName] is already stitched."
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Walk a set of flops column by column, up one column and down the next
# Columns are 2.16 um wide, so that each step between flops stays short.
proc snake { flops direction } {
  set width [expr { round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr { [lindex $flop 1] / $width }] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $direction < 0 } {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if { !$upward } {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr { !$upward }]
  }
  return $order
}

# Order a band of flops as a U that starts and ends at the west edge
# The lower half is walked eastward and the upper half back westward.
proc order_band { flops } {
  set flops [lsort -integer -index 2 $flops]
  set half [expr { [llength $flops] / 2 }]
  return [concat [snake [lrange $flops 0 [expr { $half - 1 }]] 1] [snake [lrange $flops $half end] -1]]
}

# Cut the core_clk flops into eight bands of equal count, chain 0 at the south
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set core_count [llength $core_flops]
set chains [dict create]
set start 0
for { set index 0 } { $index < 8 } { incr index } {
  set length [expr { $core_count / 8 + ($index < $core_count % 8 ? 1 : 0) }]
  dict set chains $index [order_band [lrange $core_flops $start [expr { $start + $length - 1 }]]]
  incr start $length
}
dict set chains 8 [order_band [dict get $domains hclk]]

# Add a buffer between a port's net and the chain, placed just inside the port
# The scan ports then have buffers like every other port.
# ORFS sources this file inside a procedure, so the procedure reads no variable of the caller.
proc port_buffer { name port input_net output_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$port getBPins] 0] getBBox]
  set inward [expr { 2 * [$block getDbUnitsPerMicron] }]
  $buffer setLocation [expr { [$box xMax] + $inward }] [expr { [$box yMin] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the net on a flop's QN, creating one if the output is unused
proc output_net { flop name } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in[k] to scan_out[k]
# scan_out is tied low in the RTL, so the tie cell is removed and the last flop drives
# the port through its buffer. SDFH has only QN, so every flop inverts the shifted value.
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set chain_net [odb::dbNet_create $block "scan_chain${index}_in"]
  port_buffer "scan_in${index}_buffer" $in_port [$in_port getNet] $chain_net
  set previous ""
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    if { $previous != "" } {
      set chain_net [output_net $previous "scan_chain${index}_$position"]
    }
    [$inst findITerm SI] connect $chain_net
    set previous $inst
    incr position
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { ![string match "TIELO*" [[$tie getMaster] getName]] } {
      utl::error FLW 943 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    $iterm disconnect
    if { [[$tie findITerm L] getNet] == "NULL" } {
      odb::dbInst_destroy $tie
    }
  }
  port_buffer "scan_out${index}_buffer" $out_port [output_net $previous "scan_chain${index}_out"] $out_net

  set parity [expr { [llength $flops] % 2 ? "inverting" : "non-inverting" }]
  puts [format "Scan chain %d: %4d flops on %-8s %s" $index [llength $flops] \
    [expr { $index < 8 ? "core_clk" : "hclk" }] $parity]
}

# Connect the new buffers to the supplies
global_connect

# Check the chains as built
foreach index [lsort -integer [dict keys $chains]] {
  set chain [trace_chain $index]
  if { [dict get $chain error] != "" || [dict get $chain end] != "scan_out\[$index\]"
       || [llength [dict get $chain flops]] != [llength [dict get $chains $index]] } {
    utl::error FLW 944 "Scan chain $index does not trace: [dict get $chain error]"
  }
}
puts "Stitched [dict size $chains] scan chains."
