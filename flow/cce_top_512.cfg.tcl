# Top layout settings of the 512-connection derivative

# Start from the released top's settings
source flow/cce_top.cfg.tcl
set design cce_top_512
set slice_master cce_slice_512

# Bar the late kit update's banned masters
# The kit's folder for the derivative already holds the scaled wire estimates and rules.
set stream [open $::env(BANNED_CELLS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2} { lappend dont_use [lindex $line 0] }
}
close $stream

# Fill without drive-1 SLVT cells
# The SLVT DECAPx1 has no Liberty view, so the banned list leaves it out, but it is a
# drive-1 SLVT cell all the same.
set fill_cells [lsearch -all -inline -not $fill_cells *x1_ASAP7_75t_SL]

# Spare cells, as in the slice, over the west region and the central channel
set spare_pitch 20.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
  AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R
  AO32x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
# Two flip-flops a group, for a change that needs a register, on the core clock's net
set spare_flops {DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}
set spare_clock_port clk
set spare_flop_clock_pin CLK

# Clock tree
# Routed on M2 to M7, the trunk and the H took detours among the buses in the central
# channel and reached the slice clock pins 65 ps after the placement estimate, with 86 ps
# of skew. On M6 and M7 alone they route straight, and the estimate prices them as M6.
set clock_layers M6-M7
set clock_wire_layer M6
# Routed, the trunk still comes out about 40 ps slower than its estimate, where release
# 1.x's came out faster, so the root delay stops 40 ps earlier: one buffer in place of two.
set root_delay_target 560.0

# The registers' tree takes the slice's SLVT clock buffers, and its delay comes from a
# branch of the trunk's make-up, BUFx12f SLVT repeaters at most every 70 um on M6 and M7,
# laid up and down the west region. RVT delay buffers with no wire between them scale
# like gates from SS to FF while the slices sit behind the wire of the trunk, so a balance
# made with them at SS left the registers about 100 ps early at FF.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set branch_margin 10.0
set branch_length_limit 900.0
set branch_resolution 2.0

# Balance on the routed extraction
# The latest sink keeps 20 ps from the insertion limit, and a shift of the registers under
# 3 ps is left alone.
set insertion_margin 20.0
set balance_min_shift 3.0
