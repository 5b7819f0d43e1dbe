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
# placement: the west block by module name, and each port's region with the registers on
# its slice's pins, which stay there where a module name also claims them.
set owner {}
foreach inst [matching $west_cells] { dict set owner $inst west_block }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  regexp $slice_regexp [plain [$inst getName]] -> index
  foreach register [slice_registers $inst] { dict set owner $register port_$index }
}

# Give each group the logic between its registers
# Synthesis flattens the modules, so gates and buffers keep no module name, and the fences
# would push the read muxes and counter adders out into the edge strips and the channels
# between slices. A cell joins the group that most of its nets lead to, pass by pass, over
# nets of few pins only, so that the broadcast buses decide nothing.
for {set pass 1} {$pass <= 20} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $group_fanout} continue
      foreach other [$net getITerms] {
        if {[dict exists $owner [$other getInst]]} { dict incr votes [dict get $owner [$other getInst]] }
      }
    }
    if {[dict size $votes]} { dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] }
  }
  if {![dict size $joined]} break
  set owner [dict merge $owner $joined]
  puts "Pass $pass: [dict size $joined] cells joined a group"
}
foreach region [$block getRegions] {
  odb::dbGroup_create $region [$region getName]
}
dict for {inst name} $owner { [$block findGroup $name] addInst $inst }
foreach group [$block getGroups] {
  puts "Region [$group getName]: [llength [$group getInsts]] cells"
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
