# Utilization and threshold-voltage mix

set def $::env(DEF)
set slvt_limit 32.0
puts "Cells of $::env(LEVEL), $::env(STAGE) design ($def)"

# Stop on a missing layout
if {![file exists $def]} {
  puts "FAIL missing input $def"
  puts FAIL
  exit 1
}

# Read the layout
foreach lef $::env(LEFS) { read_lef $lef }
read_def $def
set block [ord::get_db_block]

# Sum cells, taps and macros over the core, without fill and decap
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]

  # Count logic cells by flavour, leaving out macros and cells with no signal pin
  if {[$master isBlock]} continue
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "FAIL cell $name has no known flavour"
    puts FAIL
    exit 1
  }
  dict incr flavours $flavour
}
set utilization [expr {100.0 * $used / $core_area}]
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set shares [dict map {flavour count} $flavours { expr {100.0 * $count / max(1, $cells)} }]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
puts [format "logic cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells {*}[dict values $shares]]

# Hold the placed slice to its floorplan and every level to the SLVT share
set failed 0
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target $::env(UTILIZATION_TARGET)
  if {abs($utilization - $target) > 1.0} {
    puts [format "FAIL utilization %.1f%% is more than a point from the target of %s%%" $utilization $target]
    set failed 1
  }
}
if {[dict get $shares SL] > $slvt_limit} {
  puts [format "FAIL SLVT %.1f%% of cells, over the limit of %.0f%%" [dict get $shares SL] $slvt_limit]
  set failed 1
}
if {$cells == 0} {
  puts "FAIL no logic cell found"
  set failed 1
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
