# ntr_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Ring ports and the ring chain on the ring clock, the rest but the resets on
# the core clock
set ring_inputs {}
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {rst_n ring_rst_n}} {
        continue
    }
    if {[string match ring_* $name] || $name eq "scan_in\[20\]"} {
        lappend ring_inputs $port
    } else {
        lappend core_inputs $port
    }
}
set ring_outputs {}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match ring_out_* $name] || $name eq "scan_out\[20\]"} {
        lappend ring_outputs $port
    } else {
        lappend core_outputs $port
    }
}

set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Resets
# As in the functional mode: both reset pins are asynchronous in shift too,
# and each enters its domain through a two-flop synchronizer. The delay of 0
# only gives the paths a start, the bound keeps the first stage's input within
# one core period, and hold has no meaning for an asynchronous pin. The delay
# counts from the clock's edge, since the bound ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# The functional crossing stays bounded as in the functional mode, with the
# same reason: the data registers hold still while the synchronized request
# travels, and hold has no meaning between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
