# Scan chain list

# Open the database and write its netlist for simulation
set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/scan_trace.tcl
set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
puts "scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]
write_verilog $out/netlist.v
puts "scan_chains: wrote $out/netlist.v"

# Trace every chain from its scan_in bit to its scan_out bit
# Chains 0 to 7 shift on core_clk and chain 8 on hclk. Every SDFH stage inverts, as do the inverters on the way.
set file [open $out/chains.txt w]
puts $file "# chain length inverting clock (written by scripts/scan_chains.tcl from $database)"
set errors 0
set chained 0
set core_lengths {}
for { set chain 0 } { $chain < 9 } { incr chain } {
  set trace [trace_chain $chain]
  set flops [dict get $trace flops]
  set length [llength $flops]
  set inverting [expr { [dict get $trace inversions] % 2 }]
  set clocks [dict create]
  foreach flop $flops {
    dict incr clocks [clock_port [$flop findITerm CLK]]
  }
  incr chained $length
  if { $chain < 8 } {
    lappend core_lengths $length
  }
  set expected_clock [expr { $chain == 8 ? "hclk" : "core_clk" }]
  puts "scan_chains: chain $chain: $length flops, inverting $inverting, clocks {$clocks},\
    end [dict get $trace end] [dict get $trace error]"
  if { [dict get $trace error] != "" || [dict get $trace end] != "scan_out\[$chain\]" || $length == 0
       || [dict keys $clocks] != $expected_clock } {
    puts "scan_chains: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] on $expected_clock alone"
    incr errors
  }
  puts $file "$chain $length $inverting [join [dict keys $clocks] ,]"
}
close $file

# Check that the core_clk chains differ by one flop at most
set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
puts "scan_chains: core_clk chains of [join [lsort -unique -integer $core_lengths] { and }] flops, spread $spread"
if { $spread > 1 } {
  puts "scan_chains: the core_clk chains differ by more than one flop"
  incr errors
}

# Count the scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "scan_chains: $chained of $scan_flops scan flops in chains"
if { $chained != $scan_flops } {
  incr errors
}
if { $errors > 0 } {
  puts "scan_chains: $errors errors"
  exit 1
}
