# Slice global placement

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/scan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffer scan_en as well, which buffer_ports passes over under case analysis
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_input -net_name scan_en_buffered \
  -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu) + 1.0}]]

# Repair slew, capacitance and fanout, the scan enable tree included
repair_design -case_ports

# Join the new cells to the supplies
global_connect

report_worst_slack -max
report_tns
write_db $build/place.odb
