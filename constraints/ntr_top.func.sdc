# ntr_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
# Sign-off times this mode with scan disabled. The flow leaves both pins free
# so that the shift paths between scan flops get hold repair as well. Both
# pins change only in shift at 100 MHz, so the flow gives their fanout across
# the die eight core cycles to settle, and keeps their hold check in place. The
# tester changes them only with the clocks stopped or at the 10 ns shift period,
# so no capture edge follows a change within eight core cycles.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scoreboard SRAM view is typical only, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Exit from the stage array
set_input_delay {*}$core -max 470 [get_ports {exit_valid exit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {exit_valid exit_data[*]}]
set_output_delay {*}$core -max 470 [get_ports exit_ready]
set_output_delay {*}$core -min 0 [get_ports exit_ready]

# Issue to the stage array
set_output_delay {*}$core -max 470 [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$core -max 470 [get_ports issue_ready]
set_input_delay {*}$core -min 0 [get_ports issue_ready]

# Parser
set_input_delay {*}$core -max 420 [get_ports {parser_valid parser_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {parser_valid parser_data[*]}]
set_output_delay {*}$core -max 420 [get_ports parser_ready]
set_output_delay {*}$core -min 0 [get_ports parser_ready]

# Deparser
set_output_delay {*}$core -max 530 [get_ports {deparser_valid deparser_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {deparser_valid deparser_data[*]}]
set_input_delay {*}$core -max 530 [get_ports deparser_ready]
set_input_delay {*}$core -min 0 [get_ports deparser_ready]

# Configuration ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan
# These pins carry meaning only in shift mode, which has its own budgets. Here
# nothing outside samples them, so they get a nominal 100 ps that keeps their
# wires across the die timed and buffered against the core period.
# Chain 20 is the ring_clk chain, so its pins are timed against that clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# Resets
# Both reset pins are asynchronous and each enters its domain through a
# two-flop synchronizer. The delay of 0 only gives the paths a start, the
# bound keeps the first stage's input within one core period, and hold has
# no meaning for an asynchronous pin. The delay counts from the clock's
# edge, not from the registers' mean arrival, because the bound ignores clock
# latency: with a reference pin the tree's 700 ps at SS would be taken from
# the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration access
# The sequencer's command registers drive cfg_write, cfg_address and cfg_wdata
# of every partition, and a partition samples them only at an edge where its
# cfg_valid is high. The sequencer loads the command registers in IDLE and
# raises cfg_valid two states later (COMMAND, HOLD), so a partition samples
# them two edges or more after they change: the paths get two cycles for
# setup, and hold stays on the launch edge. An assertion in the sequencer
# checks that no cfg_valid edge follows a load within two edges, and the top
# bench runs it. The pins are those of the partitions, so the same lines
# serve the top with the partitions' views and flat across the hierarchy.
set configuration_pins [get_pins {u_partition*/cfg_write u_partition*/cfg_address[*] u_partition*/cfg_wdata[*]}]
set_multicycle_path -setup 2 -through $configuration_pins
set_multicycle_path -hold 1 -through $configuration_pins

# Ring crossing
# The ring node and the core exchange a four-phase request and acknowledge
# through two-flop synchronizers, and the data registers beside them hold
# still for the two cycles of synchronization. The bound of one core period
# keeps the data ahead of its synchronized request, and hold has no meaning
# between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
