# Constraints of one mode for hand-off

source $::env(FLOW_CONFIG)
set mode $::env(MODE)
set sdc $::env(MODE_SDC)

# Time the routed design at the slow corner
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/final.odb
read_spef $views/$design.spef

# Write the mode's constraints with every port delay resolved
# The port budgets count from the registers' mean clock arrival, so they are computed on
# the built tree and written out as plain numbers.
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "Wrote the $mode constraints of $design"
