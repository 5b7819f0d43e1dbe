# Top floorplan and scan check

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Measure cells and slices over the core
set core [$block getCoreArea]
set used 0.0
set slices {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $slice_master} {
    regexp $slice_regexp [plain [$inst getName]] -> index
    dict set slices $index $inst
  } else {
    lappend cells $inst
  }
}
puts [format "Die %.3f x %.3f um, utilization %.1f%% with the slices" [microns [$die dx]] [microns [$die dy]] \
  [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
result [expr {[dict size $slices] == 2 * $slice_columns}] "[dict size $slices] slices"

# Check the rows: north row in its own orientation, south row mirrored, both west to east
dict for {index inst} $slices {
  set north [expr {$index < $slice_columns}]
  set expected [expr {$north ? "R0" : "MX"}]
  set row [expr {$north ? "north" : "south"}]
  set column [expr {$index % $slice_columns}]
  set other [dict get $slices [expr {$north ? $index + $slice_columns : $index - $slice_columns}]]
  set above [expr {[[$inst getBBox] yMin] > [[$other getBBox] yMin]}]
  set order 1
  if {$column > 0} {
    set west [dict get $slices [expr {$index - 1}]]
    set order [expr {[[$west getBBox] xMax] < [[$inst getBBox] xMin]}]
  }
  result [expr {[$inst getOrient] eq $expected && $above == $north && $order}] \
    "u_slice$index [$inst getOrient] in the $row row, column $column, expected $expected"
}

# Check the channels between neighbouring slices
set widest 0.0
dict for {index inst} $slices {
  set box [$inst getBBox]
  if {$index % $slice_columns > 0} {
    set gap [microns [expr {[$box xMin] - [[[dict get $slices [expr {$index - 1}]] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  if {$index < $slice_columns} {
    set gap [microns [expr {[$box yMin] - [[[dict get $slices [expr {$index + $slice_columns}]] getBBox] yMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
}
result [expr {$widest <= $channel_max}] [format "widest channel %.3f um against %.1f um" $widest $channel_max]

# Find a blockage around every slice, and no cell inside it
set halo [expr {round($slice_halo * $dbu)}]
dict for {index inst} $slices {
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
    "keep-out of u_slice$index: blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# Check that each slice's ports stand over it on its die edge and the rest on the west edge
# A port belongs to the slice whose pin its first buffer drives or is driven by.
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc slice_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          foreach next [[$other getNet] getITerms] {
            if {[[[$next getInst] getMaster] isBlock]} { lappend found [$next getInst] }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set misplaced 0
set counts [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set edge [edge_of $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set owners [expr {[$bterm getNet] eq "NULL" ? {} : [slice_of [$bterm getNet]]}]
  set expected west
  if {[llength $owners] == 1} {
    set slice [lindex $owners 0]
    set box [$bterm getBBox]
    set span [$slice getBBox]
    set over [expr {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]}]
    set expected [expr {[$slice getOrient] eq "R0" ? "north" : "south"}]
    if {!$over} {
      result 0 "pin $name lies beyond [plain [$slice getName]]"
      incr misplaced
    }
  }
  if {$edge ne $expected || $layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
    result 0 "pin $name on the $edge edge on $layer, expected the $expected edge"
    incr misplaced
  }
  if {[dict exists $counts $edge]} { dict incr counts $edge }
}
result [expr {$misplaced == 0}] "pins: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west"
set clock_edge [edge_of [$block findBTerm clk]]
result [expr {$clock_edge eq "west"}] "clk on the $clock_edge edge"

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
foreach chain [concat $core_chains $apb_chain] {
  set wanted [expr {$chain == $apb_chain ? $apb_clock : $core_clock}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set foreign 0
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
    if {[clock_port [$object findITerm CLK]] ne $wanted} { incr foreign }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$chain != $apb_chain} { lappend lengths $length }
  result [expr {$end eq "scan_out\[$chain\]" && $foreign == 0}] \
    "chain $chain: $length flops on $wanted from scan_in\[$chain\] to $end, $foreign of another clock"
}
set unchained 0
set repeated 0
dict for {id count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
result [expr {$unchained == 0 && $repeated == 0}] \
  "[dict size $scan_flops] scan flops, $unchained on no chain, $repeated on more than one"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$spread <= 1}] "core chains balanced within $spread flops"

# Keep reset synchronizers and synchronizer first stages off the chains
set scanned 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pattern $scan_exclude {
    if {[string match $pattern [plain [$inst getName]]]} { incr scanned }
  }
}
result [expr {$scanned == 0}] "$scanned synchronizer flops on the chains"

# Keep signals on M1 to M7
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
set top [[$tech findLayer M7] getRoutingLevel]
result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top && [[$tech findLayer $lowest] getRoutingLevel] >= 1}] \
  "signal layers $signal_layers within M1 to M7"
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} { incr above }
  }
}
result [expr {$above == 0}] "$above signal wire shapes above M7"

puts "$failures failed"
if {$failures} { exit 1 }
