# Shiraz-WDB scan shift mode

# Mean clock arrival helpers
source /opt/signoff/sdc.tcl

# core_clk
# ASAP7 Liberty counts in ps and fF, and so does this file.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift
# scan_en is held high for the whole shift. The lane clock gates are then closed, so the lanes hold and wdclk
# carries no clock.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The SRAMs have a typical view only, so their delays vary by 10% either way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port budgets start at the mean clock arrival at the registers
set core_port [at_mean_arrival core_clk]
set host_port [at_mean_arrival hclk]

# core_clk: clients, release, status, fill and scan chains 0 to 7
set core_inputs [get_ports {client* release_* fill_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set core_outputs [get_ports {client* status* fill_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]
set_input_delay {*}$core_port -max 3000 $core_inputs
set_input_delay {*}$core_port -min 0 $core_inputs
set_output_delay {*}$core_port -max 3000 $core_outputs
set_output_delay {*}$core_port -min 0 $core_outputs

# core_clk: held lanes
set_output_delay {*}$core_port -max 3000 [get_ports {lane*_data* wdclk*}]
set_output_delay {*}$core_port -min 0 [get_ports {lane*_data* wdclk*}]

# hclk: AHB-Lite and scan chain 8
set host_inputs [get_ports {ahb_* scan_in[8]} -filter "direction == input"]
set host_outputs [get_ports {ahb_* scan_out[8]} -filter "direction == output"]
set_input_delay {*}$host_port -max 3000 $host_inputs
set_input_delay {*}$host_port -min 0 $host_inputs
set_output_delay {*}$host_port -max 3000 $host_outputs
set_output_delay {*}$host_port -min 0 $host_outputs

# Crossings
# With scan_en held, crossing paths run only from hclk to core_clk, into the enable synchronizers; sign-off found no
# path the other way in this mode. Each is bounded to one functional core_clk period, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Resets
# Both reset pins are asynchronous and enter two-flop synchronizers of their own clock, so in shift they carry no
# port budget and are bounded to one functional core_clk period from the pin.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n hrst_n}]
# The synchronizers sample either edge of a reset pin, so the pins need no hold check.
set_false_path -hold -from [get_ports {core_rst_n hrst_n}]
