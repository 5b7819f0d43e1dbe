# Slice synthesis with its choices recorded

# Run the frozen synthesis as it is, then keep how each operator was built and which
# polarity each register took, for a later synthesis of changed RTL to follow.
source tools/synth.tcl
report_choices > $out/choices.txt
