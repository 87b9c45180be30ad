# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 straps are the block's supply pins, onto which the top lands its M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um and M7 pairs every 5.4 um hold the static drop within the block's 1.5% share.
# At twice these pitches the cells at the row ends beside each SRAM's halo sat up to 5 um of rail from
# the nearest M5 strap, and each SRAM column drew its current through one M7 strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts for the deck
# pdngen's default arrays put V6 cuts 34 nm apart, and the rules ask for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the SRAM supply pins
# Their VDD and VSS pins are M4 bars across the macro. Each SRAM gets M5 pairs of its own every
# 2.16 um (four of each net across its 8.36 um), which take the place of the core straps over it,
# drop onto the bars and rise to the M6 straps. The one or two core straps that crossed an SRAM
# fed each bar from one end, and the bars carried most of the drop.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
