# Clock tree figures

# Report insertion at each corner and skew
# SRAM clock pins count as register sinks in both reports. A failing report is printed and
# passed over, so that it cannot stop the stage. The skew report takes every clock: with
# -clocks or -clock, this OpenROAD's report_clock_skew fails with 'can't read "clks"', which
# run 14's tree stage printed in place of the skew. It counts clock gates' clock
# pins as sinks, so the project's clock report (scripts/clock_report.tcl) gives the figures
# that the specification bounds.
foreach corner {slow fast} {
  puts "Clock latency at the $corner corner"
  if { [catch { report_clock_latency -clocks [get_clocks {core_clk hclk}] -include_internal_latency -scenes $corner } message] } {
    puts "report_clock_latency failed: $message"
  }
}
foreach check {-setup -hold} {
  if { [catch { report_clock_skew $check -include_internal_latency } message] } {
    puts "report_clock_skew failed: $message"
  }
}
