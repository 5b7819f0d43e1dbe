# Tool commands of the 512-connection derivative

# Synthesis of either level with the late kit update's banned masters barred
SYNTH_DERIVATIVE = gatesyn tools/synth_derivative.tcl
SYNTH_DERIVATIVE_FILES = tools/synth_derivative.tcl tools/derivative.mk
