Top placement at 800 MHz
========================

Commit ad5f4ee, ``make place-top`` on views of the placed slice, with ideal
clocks, placement wire estimates, 5% derates and the locked uncertainty.

The die follows from the slice's size: 520.2 x 332.1 um, with channels of
12.0 um across and 11.9 um high, a west region of 30.2 um and edge strips of
7.0 um. The plan's 410 x 250 um assumed a slice of 84 x 113 um.

========  ===============  ==================  ================================
Run       Global place     Detailed place      Cause and fix
========  ===============  ==================  ================================
1         +130 ps          -40 ps              The scan swap rebuilds every
                                               flop, so the placement groups
                                               lost their members; detailed
                                               placement then pushed buffers
                                               up to 170 um out of their
                                               regions. The groups are filled
                                               after the swap.
2         -137 ps          not run             Counters kept near their slices:
                                               the counter read loop crossed
                                               the die in one cycle with
                                               unbuffered wires.
3         -17 ps           -65.5 ps            Counters free: repair buffers
                                               left over the slices moved up
                                               to 57 um in legalization.
                                               Legalize, repair, legalize
                                               again.
4         +104 ps          +105.7 ps           Counters near their slices,
                                               with the repair order of run 3.
========  ===============  ==================  ================================

The closest paths after run 4:

========  ======================================================  =====
Slack     Path                                                    Depth
========  ======================================================  =====
+105.7    profile staging to the commit check (28-bit compares)   31
+117      access address, counter read mux, read data register    23
+129      slice response valid to the response status             21
+131      time base increment                                     29
========  ======================================================  =====

The counter read path crosses the die out and back in one cycle, and is the
one most at risk once the tree and the wires are real. Both equivalence
proofs (synthesized and placed netlist with scan) passed, and the early
sign-off of the placed top ended in SIGNOFF PARTIAL with lock, placement,
constraints, exceptions and SDC passing.
