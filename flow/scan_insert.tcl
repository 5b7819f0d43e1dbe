# Slice scan flop swap

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Swap every flop but the excluded ones for its scan twin, enable on scan_en
# The twin has QN only, like the flop it replaces, so the chains invert.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $name]} continue
  set instance [string map {\\ {}} [$inst getName]]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $instance]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $instance
    continue
  }
  set twin [$db findMaster [regsub $scan_flop_pattern $name $scan_flop_twin]]
  if {$twin eq "NULL"} { error "no scan twin for $name" }

  # Rebuild the instance under its own name, since the twin has more pins
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Count the flops left off the chains
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
      && ![string match ICG* [$master getName]]} {
    incr other
  }
}
puts "Swapped $swapped flops for scan flops, kept [llength $kept] excluded flops, $other other sequential cells"
foreach instance $kept { puts "  off the chains: $instance" }

global_connect
write_db $build/scan.odb
