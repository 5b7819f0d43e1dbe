# Top timing model and abstract

# Pair the kit's and the slice's models by corner
source $::env(FLOW_CONFIG)
set corner_libs [dict create \
  slow [concat $::env(LIBERTY) $::env(SLICE_LIBERTY)] \
  fast [concat $::env(FAST_LIBERTY) $::env(SLICE_FAST_LIBERTY)] \
  typical [concat $::env(TYPICAL_LIBERTY) $::env(SLICE_TYPICAL_LIBERTY)]]

source flow/views.tcl
