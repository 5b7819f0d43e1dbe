# IR drop of both levels added up

package require json

set limit 2.5
set drops {}
set failed 0

# Read each supply net's drop from each level's sign-off report
foreach {level file} [list cce_slice $::env(SLICE_REPORT) cce_top $::env(TOP_REPORT)] {
  puts "Reading the IR drop of $level from $file"
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    set failed 1
    continue
  }
  set stream [open $file]
  set report [json::json2dict [read $stream]]
  close $stream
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
  set total [expr {[dict get $levels cce_slice] + [dict get $levels cce_top]}]
  set line [format "%s: slice %.3f%% + top %.3f%% = %.3f%% (limit %.1f%%)" \
    $net [dict get $levels cce_slice] [dict get $levels cce_top] $total $limit]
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
