# Power grid trial

# Builds a grid from GRID (a script like flow/pdn.tcl) on a placed DATABASE, or keeps its own grid when GRID is
# empty, and solves the static drop of VDD and VSS with OpenROAD's solver at TT. Every net toggles ACTIVITY times
# a core_clk period (default 0.1), so the drops are for comparing grids, not for sign-off. The feed points are
# those of flow/ir_sources.tcl on the grid's M7 straps. Writes NET.vsrc and NET.voltage.csv to OUT.
set platform $::env(FLOW_HOME)/platforms/asap7
set activity [expr { [info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.1 }]
file mkdir $::env(OUT)

# Read the typical libraries and the placed block
foreach lib [glob $platform/lib/NLDM/*_TT_nldm_2*.lib*] {
  if { ![string match *SRAM* $lib] } {
    read_liberty $lib
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
read_sdc $::env(SDC)

# Build the grid under trial
if { [info exists ::env(GRID)] && $::env(GRID) != "" } {
  puts "ir_trial: building the grid of $::env(GRID)"
  pdngen -ripup
  pdngen -reset
  source $::env(GRID)
  pdngen
}

# Set one toggle rate on every net
# The time unit is 1 ps, so a density is in toggles per ps.
set density [expr { $activity / 833.0 }]
set_power_activity -global -density $density
set_power_activity -input -density $density
report_power

# Write the feed points where the assumed M8 rows cross the M7 straps
set block [ord::get_db_block]
foreach {net first volts} {VDD 5.4 0.7 VSS 6.072 0} {
  set file [open $::env(OUT)/$net.vsrc w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [[$shape getTechLayer] getName] != "M7" } {
        continue
      }
      set x [expr { ([$shape xMin] + [$shape xMax]) / 2000.0 }]
      for { set y $first } { $y < [$shape yMax] / 1000.0 } { set y [expr { $y + 10.8 }] } {
        if { $y > [$shape yMin] / 1000.0 } {
          puts $file "$x,$y,0.3,$volts"
          incr count
        }
      }
    }
  }
  close $file
  puts "ir_trial: $count feed points on $net"
}

# Solve each net
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv \
    -source_type STRAPS
}
