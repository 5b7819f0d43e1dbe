# Slice functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low, since the chains never shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM twice as much, because its only view is typical
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event ingress and grant handshake
# An event or grant input may change up to 100 ps before the slice's mean arrival. The top
# counts these ports from its own registers' mean, which at the fast corner stands 40 to
# 50 ps before the slices' registers, and a hold buffer at the top would delay every
# path from the pin, the long ones that flat timing holds to the port engines' trees
# included. The slice delays only its short input paths instead.
set port_inputs [get_ports {ev_valid ev_data[*] gr_ready}]
set_input_delay {*}$outside -max 650 $port_inputs
set_input_delay {*}$outside -min -100 $port_inputs
set port_outputs [get_ports {ev_ready gr_valid gr_data[*]}]
set_output_delay {*}$outside -max 600 $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

# Buses to and from the top, registered on both sides
set level_inputs [get_ports {rst_n cfg_valid cfg_op[*] cfg_addr[*] cfg_data[*] time_now[*]}]
set_input_delay {*}$outside -max 625 $level_inputs
set_input_delay {*}$outside -min 0 $level_inputs
set level_outputs [get_ports {cfg_ready rsp_valid rsp_data[*] stat_events[*]}]
set_output_delay {*}$outside -max 625 $level_outputs
set_output_delay {*}$outside -min 0 $level_outputs

# Scan chain ends
set_input_delay {*}$outside -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
