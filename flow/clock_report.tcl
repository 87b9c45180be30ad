# Clock tree figures

# Report insertion at each corner and skew
# SRAM clock pins count as register sinks in both reports. A failing report is printed and
# passed over, so that it cannot stop the stage.
foreach corner {slow fast} {
  puts "Clock latency at the $corner corner"
  if { [catch { report_clock_latency -clocks [get_clocks {core_clk hclk}] -include_internal_latency -scenes $corner } message] } {
    puts "report_clock_latency failed: $message"
  }
}
foreach check {-setup -hold} {
  if { [catch { report_clock_skew $check -clocks [get_clocks {core_clk hclk}] -include_internal_latency } message] } {
    puts "report_clock_skew failed: $message"
  }
}
