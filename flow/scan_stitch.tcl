# Slice scan chain stitching

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $scan_buffer]

# Gather the scan flops where global placement put them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flops for $scan_chains chains" }

# Order a set of flops in bands, alternating direction from band to band
proc serpentine {flops band downward} {
  set ordered {}
  set rows {}
  foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} { set keys [lreverse $keys] }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Cut the die into strips of equal flop count, one chain each
# Both ends of a chain sit on the north edge, so a chain runs south through
# the west half of its strip and back north through the east half.
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $middle-1] $band 1] [serpentine [lrange $strip $middle end] $band 0]]
  lappend chains [lmap flop $order { lindex $flop 0 }]
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set length [expr {$length + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
  lappend lengths [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# Give an output pin a net, making one where it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove cells left driving nothing, and what drove them in turn
proc remove_dead {inst} {
  while {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { return }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return }
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} { set next [$driver getInst] }
        }
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

# Place a buffer next to a pin
proc place_buffer {name master box} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Wire each chain from scan_in[i] through its flops to scan_out[i]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $index" }

  # Buffer the chain input at its pin
  set input_buffer [place_buffer scan_in_buffer_$index $buffer_master [$scan_in getBBox]]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm Y] connect $net

  # Chain the flops, each SI on the previous flop's QN
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] scan_link_[$inst getId]]
  }

  # Drive the chain output through a buffer of its own, in place of the constant
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead $driver
    }
  }
  set output_buffer [place_buffer scan_out_buffer_$index $buffer_master [$scan_out getBBox]]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $port_net
  puts [format "Chain %d: %d flops, %.0f um between flops" $index [llength $chain] [lindex $lengths $index]]
  incr index
}

# Repair the nets that the chains loaded
source $rc_script
read_sdc $sdc_func
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
global_connect

write_db $build/stitch.odb
