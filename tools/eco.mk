# Tool commands of the functional ECO

# Synthesis of changed RTL with the late kit update's banned masters barred
SYNTH_ECO = gatesyn tools/synth_eco.tcl
SYNTH_ECO_FILES = tools/synth_eco.tcl tools/eco.mk
