# Layout picture of a functional ECO

source $::env(FLOW_CONFIG)

foreach lef $lefs { read_lef $lef }
read_def $::env(DEF)

# Show the macros, the pins and the routed clock tree
# Signal wires and cells are left out, because at this scale they only fill the die.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the cells that the ECO added
select -type Inst -name $::env(MARKED_CELLS) -highlight 0

# Frame the whole die, since an offscreen window has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $picture_width $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
