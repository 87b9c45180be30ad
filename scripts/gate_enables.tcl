# Enable paths of the register clock gates
# Reports the worst setup and hold slack at the enable pins (ENA) of the register gates, the
# wdb_clock_gate instances of the ingress FIFO entries, the fill entries and the core_clk
# status snapshot (design review, P3), in one corner's session. The SRAM write gates and the
# lane gates are left out. A report, not a check: it exits 1 if it finds no such gate.
# Usage: CORNER=SS|FF DATABASE=6_final.odb SPEF=<the corner's SPEF> openroad -exit -no_init scripts/gate_enables.tcl
source [file join [file dirname [info script]] timing_session.tcl]
set corner $::env(CORNER)
open_corner $::env(DATABASE) $corner $::env(SPEF)
set worst 1e9
set worst_pin ""
set count 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] != "ENA" \
           || ![regexp {^(u_ingress|u_fill|u_cdc)} [get_full_name $pin]] } {
      continue
    }
    incr count
    set slack [get_property $pin slack_max]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
}
if { $count == 0 || $worst_pin == "" } {
  puts "gate_enables: error, no timed enable pin of a register gate"
  exit 1
}
puts [format "gate_enables %s: %d enable pins, worst setup slack %.1f ps at %s" $corner $count $worst $worst_pin]
report_checks -path_delay max -to [get_pins $worst_pin] -format end
report_checks -path_delay min -to [get_pins $worst_pin] -format end
