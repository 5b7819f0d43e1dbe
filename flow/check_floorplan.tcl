# Slice floorplan and scan check

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc plain {name} { string map {\\ {}} $name }

# Measure cells, taps and SRAMs over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
set percent [expr {100.0 * $used / $core_area}]
result [expr {abs($percent - 100 * $utilization) <= 1.0}] \
  [format "utilization %.1f%% against %.0f%% within a point" $percent [expr {100 * $utilization}]]

# Find a blockage around every SRAM, and no cell inside it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} { incr intruders }
  }
  result [expr {$covered && $intruders == 0}] \
    "keep-out of [plain [$inst getName]]: blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# Check pin edges and layers, and the clock at the middle of the channel edge
set die [$block getDieArea]
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
foreach {patterns side} [list $port_edge_pins north $channel_edge_pins south] {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr matched
      set edge [edge_of $bterm]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {$edge ne $side || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        result 0 "pin [$bterm getName] on the $edge edge on $layer, expected the $side edge"
      }
    }
    result [expr {$matched > 0}] "pins $pattern on the $side edge"
  }
}
set clock_box [[$block findBTerm clk] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $middle) / $dbu}]
result [expr {$offset <= 1.0}] [format "clk %.2f um from the middle of the south edge" $offset]

# Check that the SRAM columns sit on the core edges with their pins facing the centre
foreach inst $srams {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set west [expr {[$box xMin] == [$core xMin]}]
  set east [expr {[$box xMax] == [$core xMax]}]
  set expected [expr {$west ? "MY" : "R0"}]
  if {[regexp $ring_sram_regexp $name -> index]} {
    set wanted [expr {$index == 0 ? "west" : "east"}]
  } elseif {[regexp $state_sram_regexp $name -> bank]} {
    set banks [expr {$connections / 128}]
    set wanted [expr {$bank < $banks / 2 || $banks == 1 ? "west" : "east"}]
  } else {
    set wanted unknown
  }
  set column [expr {$west ? "west" : ($east ? "east" : "neither")}]
  result [expr {$column eq $wanted && [$inst getOrient] eq $expected}] \
    "SRAM $name in the $column column, [$inst getOrient], expected $wanted and $expected"
}

# Trace each chain from scan_in[i] to scan_out[i] through buffers and scan flops
proc buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getId] 0 }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end "no scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] chain loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    dict incr scan_flops [$object getId]
    if {[dict get $scan_flops [$object getId]] > 1} {
      set end "a loop at [plain [$object getName]]"
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops from scan_in\[$chain\] to $end"
}
set unchained 0
set repeated 0
dict for {id count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
result [expr {$unchained == 0 && $repeated == 0}] \
  "[dict size $scan_flops] scan flops, $unchained on no chain, $repeated on more than one"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chains balanced within $spread flops"
}

# Keep signals on M1 to M5
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
set top [[$tech findLayer M5] getRoutingLevel]
result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top && [[$tech findLayer $lowest] getRoutingLevel] >= 1}] \
  "signal layers $signal_layers within M1 to M5"
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} { incr above }
  }
}
result [expr {$above == 0}] "$above signal wire shapes above M5"

puts "$failures failed"
if {$failures} { exit 1 }
