# ntr_partition, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Sign-off times this mode with scan disabled. The flow leaves both pins free
# so that the shift paths between scan flops get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Repair against the Liberty limits alone left 21 to 23 pins of the routed
# buffers' select nets over FF's 320 ps. A limit of 280 ps at every corner
# keeps them under it.
set_max_transition 280 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Packet input from the exit broadcast
set_input_delay {*}$outside -max 600 [get_ports {exit_valid exit_data[*]}]
set_input_delay {*}$outside -min 30 [get_ports {exit_valid exit_data[*]}]

# Recirculation output to the merge, scoreboard update
set_output_delay {*}$outside -max 750 [get_ports {recirc_valid recirc_more recirc_data[*] sb_valid sb_increment sb_key[*]}]
set_output_delay {*}$outside -min 0 [get_ports {recirc_valid recirc_more recirc_data[*] sb_valid sb_increment sb_key[*]}]
set_input_delay {*}$outside -max 450 [get_ports recirc_ready]
set_input_delay {*}$outside -min 30 [get_ports recirc_ready]

# Done output to the deparser merge
set_output_delay {*}$outside -max 600 [get_ports {done_valid done_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {done_valid done_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports done_ready]
set_input_delay {*}$outside -min 30 [get_ports done_ready]

# Configuration
set_input_delay {*}$outside -max 400 [get_ports {cfg_valid cfg_write cfg_address[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 30 [get_ports {cfg_valid cfg_write cfg_address[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# Reset and scan
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
