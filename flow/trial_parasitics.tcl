# Netlist and estimated parasitics of the trial tree

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/cts.odb

# Propagate the built tree, so that its nets are estimated too
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires as the tree stage did
set_wire_rc -clock -layer $clock_wire_layer

# Write the netlist without taps, and the placement estimates of every wire
set trial $build/clock_trial
file mkdir $trial
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $trial/$design.v
estimate_parasitics -placement -spef_file $trial/$design.spef
puts "Wrote $trial/$design.v and $trial/$design.spef"
