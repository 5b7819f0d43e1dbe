# Top scan chain stitching

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_buffer]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Gather the scan flops where placement put them, by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq $apb_clock} {
    lappend apb_flops $flop
  } elseif {$clock eq $core_clock} {
    lappend core_flops $flop
  } else {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
}
puts "[llength $core_flops] scan flops on $core_clock, [llength $apb_flops] on $apb_clock"
if {[llength $core_flops] < [llength $core_chains] || [llength $apb_flops] < 1} {
  error "too few scan flops for the chains"
}

# Order flops in bands across x, alternating direction from band to band
proc serpentine {flops band westward} {
  set ordered {}
  set bands {}
  foreach flop $flops { dict lappend bands [expr {[lindex $flop 1] / $band}] $flop }
  set keys [lsort -integer [dict keys $bands]]
  if {$westward} { set keys [lreverse $keys] }
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $bands $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Run a chain east through its lower half and back west through its upper half
# Both ends of every chain sit on the west edge.
proc chain_order {flops band} {
  set flops [lsort -integer -index 2 $flops]
  set middle [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 $middle-1] $band 0] [serpentine [lrange $flops $middle end] $band 1]
}

# Split the core domain by height into equal chains, the first chain the northmost
set band [expr {round($scan_band * $dbu)}]
set core_flops [lreverse [lsort -integer -index 2 $core_flops]]
set total [llength $core_flops]
set count [llength $core_chains]
set chains {}
for {set index 0} {$index < $count} {incr index} {
  set first [expr {$index * $total / $count}]
  set last [expr {($index + 1) * $total / $count - 1}]
  dict set chains [lindex $core_chains $index] [chain_order [lrange $core_flops $first $last] $band]
}
dict set chains $apb_chain [chain_order $apb_flops $band]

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

# Place a buffer next to a pin, inside the core
proc place_buffer {name master box} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Wire each chain from scan_in[i] through its flops to scan_out[i]
dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $chain" }

  # Buffer the chain input at its pin
  set input_buffer [place_buffer scan_in_buffer_$chain $buffer_master [$scan_in getBBox]]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $net

  # Chain the flops, each SI on the previous flop's QN
  set length 0
  set previous {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] scan_link_[$inst getId]]
    if {[llength $previous]} {
      set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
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
  set output_buffer [place_buffer scan_out_buffer_$chain $buffer_master [$scan_out getBBox]]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $port_net
  puts [format "Chain %d: %d flops, %.0f um between flops" $chain [llength $flops] [expr {$length / double($dbu)}]]
}

# Repair the nets and paths that the chains loaded, and legalize the repairs
source $rc_script
read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect

report_worst_slack -max
report_tns

write_db $build/stitch.odb
