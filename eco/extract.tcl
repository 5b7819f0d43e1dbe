# Extraction of a routed database

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $::env(DB)

# Extract with the given rules
puts "Extracting $::env(DB) with $::env(RULES)"
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "Parasitics in $::env(SPEF)"
