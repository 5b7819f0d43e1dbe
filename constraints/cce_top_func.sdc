# Top functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Hold scan_en low, since the chains never shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
# The SRAMs keep their 10% derate in the slice's own constraints. No slice port reaches an
# SRAM without a register between, so the slice's timing view holds no SRAM arc.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Event ingress and grant handshake of the eight ports
set port_inputs [get_ports {ev*_valid ev*_data[*] gr*_ready}]
set_input_delay {*}$core_outside -max 550 $port_inputs
set_input_delay {*}$core_outside -min 0 $port_inputs
set port_outputs [get_ports {ev*_ready gr*_valid gr*_data[*]}]
set_output_delay {*}$core_outside -max 500 $port_outputs

# Hold the grant and ready outputs 50 ps past the mean arrival, because the port engines
# capture them through their own 600 ps trees. The tree's root delay brings the mean
# arrival to about 570 ps at the slow corner, so the engines capture about 30 ps later.
set_output_delay {*}$core_outside -min -50 $port_outputs

# Scan chain ends, on the budgets of the ports beside them
# Chain 34 shifts through the APB domain, so its ends count from apb_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 550 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[34]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[34]}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between apb_clk and clk
# Bound every path from apb_clk to clk to one clk period and drop its hold check. The
# request and the held access launch on one apb_clk edge, and the core takes the access
# two clk edges after its synchronizer first sees the request, so the bound keeps the
# access ahead of the request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Only the bound above applies between the asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Bound every path from clk to apb_clk to one clk period as well. The response is held
# for the two apb_clk edges of the acknowledge synchronizer, far longer than the bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Only the bound above applies between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Asynchronous resets
# Give each reset a delay of zero on its own clock, so that its paths are timed at all
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# Bound each reset to one clk period from its pin to its synchronizer, so that both flops
# of a synchronizer see it assert in the same cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The resets are asynchronous to both clocks, so only the bound above applies.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
