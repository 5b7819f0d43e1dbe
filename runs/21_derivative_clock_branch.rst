Derivative: the top registers' clock branch
===========================================

Record 18 left the flat check of the derivative failing at FF: 109.0 ps of
skew and -44.7 ps of hold at the top's ``scan_out[32]``, the top's own
registers about 100 ps ahead of the slices. The top's registers took their
delay from five RVT ``BUFx4`` buffers with no wire between them and an LVT
tree, while the slices' registers sit behind the SLVT trunk and H, whose
routed wire is a large part of their delay. Extraction gives one set of
parasitics for every corner, so wire delay does not shrink from SS to FF and
gate delay does, and a balance made at SS came apart at FF. The trunk also
routed slower than its estimate, which the balance on placement estimates
could not see.

Cause, measured (run 57)
------------------------

A trial on the top of commit 1e9eb27, with the slice of that commit, timed
each repeater's input on the placement estimate and on the routed extraction
(SS, ps)::

    clock_trunk_4_buffer      est 134.7  routed 156.7
    clock_trunk_5_buffer      est 158.4  routed 193.3
    clock_h_west_west_2       est 273.6  routed 344.6
    clock_branch_4_buffer     est 150.9  routed 153.4
    clock_branch_7_buffer     est 220.1  routed 229.4

Each 65 to 70 um step of the trunk took about 35 ps routed against 24 ps
estimated, while the same step of a branch laid in the west region took 22 to
25 ps both ways. The router wove the trunk through the buses of the central
channel on M5, M6 and M7 (``clock_trunk_4``: 76 um of wire for a 65 um span,
in short M6 pieces joined by M7 and M5 jogs), and the extra wire and vias are
delay that is the same at every corner.

Fix
---

The derivative's top now builds the registers' tree with the slice's SLVT
clock buffers, and its delay comes from a branch of the trunk's make-up:
``BUFx12f`` SLVT repeaters at most 70 um apart on M6 and M7 with the trunk's
rule, laid up and down the west region (``flow/top_clock_branch.tcl``, after
the tree step). Its length is found by halving until the registers meet the
slices' registers at SS on placement estimates. After routing, a second step
(``flow/top_clock_balance.tcl``) reads the extraction at SS and FF, lifts the
root delay buffer while the latest sink is within 20 ps of the 600 ps limit,
finds the shift of the registers that gives the least skew at the worse
corner, with the FF share of a shift taken from the routed branch's own delay
at both corners, and lengthens or shortens the branch by it. Only the changed
nets are routed again. Release 1.x's tops are not changed.

Result (runs 57 and 58)
-----------------------

Run 57 is the trial above, its balance run on the routed top of the old
slice. Run 58 is the derivative rebuilt from release 1.2's RTL at commit
81406b9, with the flow's extraction and the crossing load::

    branch of 490.4 um, registers 524.9 ps at SS before the balance
    Lifted a root delay buffer of 36.4 ps at SS
    Branch delay 204.1 ps at SS and 147.0 ps at FF
    Registers' shift -15 ps at SS (-11 at FF): worse corner's skew 54.1 ps, 67.5 unmoved
    slow: skew 67.5 ps before, 56.7 ps after; latest sink 564.8 ps before, 547.1 ps after
    fast: skew 60.1 ps before, 53.0 ps after; latest sink 420.3 ps before, 390.6 ps after

=====================================  ==================  ==================  ==================
Flat check, derivative                 Record 18 (run 45)  Run 57 (trial)      Run 58
=====================================  ==================  ==================  ==================
Skew at SS                             63.0 ps             46.8 ps             55.2 ps
Skew at FF                             108.1 ps            45.2 ps             53.4 ps
Hold WNS at FF                         -44.1 ps            +11.9 ps            +12.3 ps
Setup WNS at SS                        +73.4 ps            +7.5 ps             +23.5 ps
Latest sink at SS                      548.4 ps            546.0 ps            515.5 ps
Port inputs, setup at SS               +74.2 ps            +52.2 ps            +20.9 ps
Port outputs, hold at FF               +4.5 ps             +66.8 ps            +56.1 ps
=====================================  ==================  ==================  ==================

The flat check passes at both corners. The inputs' setup against the engines'
trees falls to +20.9 ps because the lifted root delay brings the slices'
registers 36 ps earlier, and the outputs' hold rises for the same reason.
The top's own flow reads -5.0 ps of setup at ``ev4_ready`` (SS): the port
outputs carry four hold buffers that its repair added against the output
hold budget, which the flow times against the top's registers alone. The flat
check reads +146.4 ps of setup on the port outputs. The derivative's sign-off
runs on these layouts are recorded in the run table.

Sign-off of the rebuilt slice (run 59)
--------------------------------------

The slice of release 1.2's RTL was signed off whole on the main checkout at
commit c17c336::

    SIGNOFF FAIL cce_slice_512 (not signed off): 26 passed; failed: electrical, goals, record
    fail slew/func/SS: 10 pins over; worst rebuffer175/A 0.3635 ns (at most 0.32)
    fail die_area_um2: 26931 (at most 26783)
    figures: synth_cells=72775 die_area_um2=26931 cell_area_um2=11792 power_mw=60.874
      setup_slack_ns=0.072201 hold_slack_ns=0.01246

Two misses are new. The floorplan sizes the core from the synthesized cell
area at 54%, and release 1.2's RTL synthesizes to 72,775 cells against
72,259, so the die came out 141.480 x 190.350 um, over the outline of the RTL
freeze that is now a locked goal, and the top built around it is 636.120 x
410.940 um (261,409 um2 against 260,035). The slice's flow reports no slew
miss, while sign-off finds ten pins over 0.32 ns at SS. Both stand in
``signoff/pending``. The run was made with ``--record`` and its ``record``
check failed because the pending row was still listed; the figures it wrote
into ``signoff.csv`` were taken out again, since the run did not pass. Every
other check passed: bench (``ring_edge`` at 512 among the runs), coverage of
100% of lines and 98.3% of branches, 30 of 30 and 18 of 20 control mutants
(the two ring read-enable survivors of release 1.x), the netlist simulations,
IR drop (VDD 0.288%, VSS 0.534%), equivalence and the RTL check.

The top's sign-off on these layouts was started and stopped, so the top has no
whole sign-off run with the clock branch, and the flat check stands on the
flow's extraction only.
