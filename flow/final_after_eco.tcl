# Slice final database, netlist and parasitics after a timing ECO on the routed database
# The released slice has no routed ECO, and its final script reads the routed database.
# This one runs that script unchanged, with the database read from the ECO's stage in its
# place, so that both write their views the same way.

rename read_db read_stage_db
proc read_db {args} {
  read_stage_db {*}[lmap word $args { string map {/routed.odb /eco.odb} $word }]
}
source flow/final.tcl
