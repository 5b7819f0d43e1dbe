# Slice layout settings of the 512-connection derivative

# Start from the released slice's settings
source flow/cce_slice.cfg.tcl
set design cce_slice_512

# Bar the late kit update's banned masters
# The kit's folder for the derivative already holds the scaled wire estimates and rules.
set stream [open $::env(BANNED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { lappend dont_use [lindex $line 0] }
}
close $stream

# Floorplan
# The locked outline is the RTL freeze's first pass, a core of 138.94 x 187.65 um. The
# floorplan sizes the core from the synthesized cells with scan, and release 1.2's RTL
# synthesizes to 10,904.2 um2 against the first pass's 10,835.9, which at the released 54%
# gave 139.32 x 188.19 um (die 26,931 um2). At 54.3% the core is the first pass's again.
set utilization 0.543

# Fill without drive-1 SLVT cells
# The SLVT DECAPx1 has no Liberty view, so the banned list leaves it out, but it is a
# drive-1 SLVT cell all the same.
set fill_cells [lsearch -all -inline -not $fill_cells *x1_ASAP7_75t_SL]

# Spare cells
# A group stands at every point of a square grid over the logic between the SRAM columns,
# its inputs tied low through the group's own tie cell. The mix covers the gates that
# release 1.1's fix was built from, as inverting gates and their complements.
set spare_pitch 20.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
  AO32x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
# Two flip-flops a group, for a change that needs a register, on the clock port's net
set spare_flops {DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_clock_port clk
set spare_flop_clock_pin CLK

# Signal routing over the SRAMs
set sram_obstruction_layer M5

# Clock tree
# SLVT buffers above drive 1 take the slice's tree from 281 to 230 ps at the slow corner,
# which leaves the top's longer trunk room under the 600 ps insertion limit.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Timing ECO on the routed database
# The slice's scan enable is held by case analysis in the constraints, so the flow's repair
# sees no transition on its tree, and the timing repair's rebuffering left an INVx2 driving
# nine inverters there, 0.36 ns of slew at SS against sign-off's 0.32 (runs record 21). The ECO repairs slew and
# capacitance with the hold lifted and a margin; its timing repair has no margin, since
# the routed slice meets setup and hold, and it only catches what the slew repair costs.
set eco_setup_margin 0
set eco_hold_margin 0
set eco_slew_margin 10
set eco_cap_margin 10
set eco_held_inputs {scan_en 0}
