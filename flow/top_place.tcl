# Top global placement

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/scan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# Find cells by name
proc matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Find the registers wired to one slice's pins and to no other slice, with no logic between
proc slice_registers {slice} {
  set found {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set insts [lmap other [$net getITerms] { $other getInst }]
    if {[llength [lsearch -all -exact [lmap inst $insts { [$inst getMaster] isBlock }] 1]] != 1} continue
    foreach inst $insts {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend found $inst }
    }
  }
  return $found
}

# Fill the regions that the floorplan marked
# The scan swap rebuilt every flop, so the groups are filled here, just ahead of global
# placement: the west block by module name, and each port's counters by name together
# with the registers on its slice's pins.
set members [dict create west_block [matching $west_cells]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  regexp $slice_regexp [plain [$inst getName]] -> index
  dict set members port_$index [lsort -unique [concat [matching [list [format $counter_cells $index]]] \
    [slice_registers $inst]]]
}
foreach region [$block getRegions] {
  set name [$region getName]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] { $group addInst $inst }
  puts "Region $name: [llength [dict get $members $name]] cells"
}

# Place for timing and routability, each group in its region
global_placement -timing_driven -routability_driven -density $place_density

# Release the regions
# Detailed placement keeps every other cell out of a region, port and repair buffers too.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Buffer scan_en as well, which buffer_ports passes over under case analysis
set pin [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
set y [expr {min(max([$pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_input -net_name scan_en_buffered \
  -location [list $x $y]

# Repair slew, capacitance and fanout, the scan enable tree included
repair_design -case_ports

# Legalize, since global placement leaves some cells over the slices, then repair setup
# with ideal clocks and legalize the repairs
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Join the new cells to the supplies
global_connect

report_worst_slack -max
report_tns
write_db $build/place.odb
