# IR drop of both levels added up

package require json

set limit 2.5
set drops {}
set failed 0

# Name the two levels
set slice_level cce_slice
set top_level cce_top
if {[info exists ::env(SLICE_LEVEL)]} { set slice_level $::env(SLICE_LEVEL) }
if {[info exists ::env(TOP_LEVEL)]} { set top_level $::env(TOP_LEVEL) }

# Read each supply net's drop from each level's sign-off report
foreach {level file} [list $slice_level $::env(SLICE_REPORT) $top_level $::env(TOP_REPORT)] {
  puts "Reading the IR drop of $level from $file"
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    set failed 1
    continue
  }
  set stream [open $file]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    puts "FAIL $file is not a report of $level"
    set failed 1
    continue
  }
  if {![dict exists $report checks ir items]} {
    puts "FAIL $file holds no IR check"
    set failed 1
    continue
  }
  set nets 0
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    incr nets
    if {![regexp {^\s*([0-9.eE+-]+) %} [dict get $item text] -> share]} {
      puts "FAIL no drop of $net in $level: [dict get $item text]"
      set failed 1
      continue
    }
    dict set drops $net $level $share
    puts [format "  %s %.3f%%" $net $share]
  }
  if {!$nets} {
    puts "FAIL $file gives no supply net's drop"
    set failed 1
  }
}

# Add the two levels on each net
dict for {net levels} $drops {
  if {[dict size $levels] != 2} {
    puts "FAIL $net has a drop in [dict keys $levels] alone"
    set failed 1
    continue
  }
  set total [expr {[dict get $levels $slice_level] + [dict get $levels $top_level]}]
  set line [format "%s: slice %.3f%% + top %.3f%% = %.3f%% (limit %.1f%%)" \
    $net [dict get $levels $slice_level] [dict get $levels $top_level] $total $limit]
  if {$total > $limit} {
    puts "FAIL $line"
    set failed 1
  } else {
    puts $line
  }
}
if {![dict size $drops]} { set failed 1 }
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
