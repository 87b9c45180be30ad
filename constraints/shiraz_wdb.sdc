# Shiraz-WDB functional constraints

# Mean clock arrival helpers
source /opt/signoff/sdc.tcl

# core_clk
# ASAP7 Liberty counts in ps and fF, and so does this file.
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
# Each wdclk output is core_clk inverted, defined at its own pin so that its lane is timed against that pin.
create_generated_clock -name wdclk0 -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_ports {wdclk[0]}]
create_generated_clock -name wdclk1 -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_ports {wdclk[1]}]
create_generated_clock -name wdclk2 -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_ports {wdclk[2]}]
create_generated_clock -name wdclk3 -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_ports {wdclk[3]}]
set_clock_uncertainty 8 [get_clocks wdclk*]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# core_clk: clients
set client_inputs [get_ports -filter "direction == input" client*]
set client_outputs [get_ports -filter "direction == output" client*]
set_input_delay {*}$core_port -max 375 $client_inputs
set_input_delay {*}$core_port -min 0 $client_inputs
set_output_delay {*}$core_port -max 375 $client_outputs
set_output_delay {*}$core_port -min 0 $client_outputs

# core_clk: release and sector status
set_input_delay {*}$core_port -max 330 [get_ports release_*]
set_input_delay {*}$core_port -min 0 [get_ports release_*]
set_output_delay {*}$core_port -max 330 [get_ports status*]
set_output_delay {*}$core_port -min 0 [get_ports status*]

# core_clk: fill
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_port -max 415 $fill_inputs
set_input_delay {*}$core_port -min 0 $fill_inputs
set_output_delay {*}$core_port -max 330 $fill_outputs
set_output_delay {*}$core_port -min 0 $fill_outputs

# core_clk: lanes
# The data must lie within 40 ps of the falling wdclk edge at its lane's pins. That edge comes from the same
# core_clk edge that launched the data, so setup is checked on it (multicycle 0) and hold on it too (-1).
# Every testbench run checks that lane data changes only with its own falling wdclk edge.
# With ideal clocks wdclk leaves out its gate and inverter, so the lanes read short until the tree is built.
set_multicycle_path 0 -setup -to [get_ports lane*_data*]
set_multicycle_path -1 -hold -to [get_ports lane*_data*]
set_output_delay -clock wdclk0 -clock_fall -max -40 [get_ports lane0_data*]
set_output_delay -clock wdclk0 -clock_fall -min 40 [get_ports lane0_data*]
set_output_delay -clock wdclk1 -clock_fall -max -40 [get_ports lane1_data*]
set_output_delay -clock wdclk1 -clock_fall -min 40 [get_ports lane1_data*]
set_output_delay -clock wdclk2 -clock_fall -max -40 [get_ports lane2_data*]
set_output_delay -clock wdclk2 -clock_fall -min 40 [get_ports lane2_data*]
set_output_delay -clock wdclk3 -clock_fall -max -40 [get_ports lane3_data*]
set_output_delay -clock wdclk3 -clock_fall -min 40 [get_ports lane3_data*]

# core_clk: reset
set_input_delay {*}$core_port -max 250 [get_ports core_rst_n]
set_input_delay {*}$core_port -min 0 [get_ports core_rst_n]

# core_clk: scan chains 0 to 7 and scan enable
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_port -max 250 $core_scan_inputs
set_input_delay {*}$core_port -min 0 $core_scan_inputs
set_output_delay {*}$core_port -max 250 $core_scan_outputs
set_output_delay {*}$core_port -min 0 $core_scan_outputs

# hclk: AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$host_port -max 1000 $ahb_inputs
set_input_delay {*}$host_port -min 0 $ahb_inputs
set_output_delay {*}$host_port -max 1000 $ahb_outputs
set_output_delay {*}$host_port -min 0 $ahb_outputs

# hclk: reset
set_input_delay {*}$host_port -max 600 [get_ports hrst_n]
set_input_delay {*}$host_port -min 0 [get_ports hrst_n]

# hclk: scan chain 8
set_input_delay {*}$host_port -max 600 [get_ports {scan_in[8]}]
set_input_delay {*}$host_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_port -max 600 [get_ports {scan_out[8]}]
set_output_delay {*}$host_port -min 0 [get_ports {scan_out[8]}]

# Crossings
# core_clk and hclk are asynchronous, and every path between them ends in a synchronizer or in a register that
# one qualifies. Each is bounded to one core_clk period, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Resets
# Both reset pins are asynchronous and enter two-flop synchronizers of their own clock, which sample assertion too.
# Their input delays above only keep the first stage from reading as unconstrained. The path is bounded to
# one core_clk period instead, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n hrst_n}]
set_false_path -hold -from [get_ports {core_rst_n hrst_n}]
