# Timing of one mode on extracted wires

source $::env(FLOW_CONFIG)

define_corners slow fast
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(ECO_ESTIMATES)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# Report setup at the slow corner and hold at the fast one
set figures [list \
  setup_ss [format %.1f [worst_slack -max -scene slow]] \
  hold_ff [format %.1f [worst_slack -min -scene fast]] \
  slew_misses [sta::max_slew_violation_count] \
  cap_misses [sta::max_capacitance_violation_count]]
puts "$::env(LABEL): $figures"
set stream [open $::env(REPORT) w]
puts $stream "$::env(LABEL) $figures"
close $stream
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
