Derivative: closure of both levels
==================================

Record 21 left the derivative rebuilt from release 1.2's RTL with the clock
branch, and the slice's sign-off run failing on two counts (run 59): the die
came out 141.480 x 190.350 um (26,931 um2) against the locked 26,783 um2, and
ten pins read 0.3635 ns of slew at SS against 0.32. The top built around that
slice was 261,409 um2 against 260,035. This record closes both levels, adds
spare flip-flops, and brings the top's setup back, which the outline change
upset.

Slice outline
-------------

The floorplan sizes the core from the synthesized cells with scan at the
released 54% utilization. Release 1.2's RTL synthesizes to 10,904.2 um2 with
scan against the first pass's 10,835.9, so the core grew to 139.32 x 188.19
um. The derivative's settings now take 54.3%, which gives the first pass's
core again::

    Cells with scan 10904.2 um2, SRAMs 2809.0 um2, core 138.94 x 187.65 um (695 rows of 2573 sites)
    West region 30.240 um, edge strips 7.020 um, core 630.126 x 405.540 um, die 634.446 x 409.860 um

The slice's die is 141.102 x 189.810 um (26,782.6 um2), and the top, which is
sized from the slice, is 260,034.0 um2.

Slew on the scan enable
-----------------------

The ten pins of run 59 are the inputs of nine inverters on one net of the
scan enable's tree, all driven by one ``INVx2`` that the timing repair had
put in. The slice's functional constraints hold ``scan_en`` at 0, so under
case analysis the flow's repair saw no transition on that tree, while
sign-off judges the slew of every net. Timed by the flow on run 59's layout
with the case analysis lifted, the same pins read 368 to 372 ps (limit 320).
The derivative's slice now has the top's routed ECO stage (``eco-slice-512``,
the released ``flow/eco.tcl`` with the slice's settings): slew and
capacitance are repaired with the held inputs released and a 10% margin,
and timing with no margin. On the closing layout the tree came out within
the margin, so the stage changed two cells (hold buffers that the repair
pads narrow endpoints with) and routed four nets again. The slice's final
stage reads the ECO's database through ``flow/final_after_eco.tcl``, which
runs the released final script unchanged.

Spare flip-flops
----------------

Each spare group now holds two ``DFFHQNx1`` RVT flip-flops beside its 17
gates, with D tied to the group's tie cell and the clock pin on the clock
port's net, so that clock-tree synthesis reaches them. A flip-flop with its
clock tied low leaves an unclocked register, which sign-off's constraint
check (``check_setup``) does not pass; a two-flop netlist with a tied clock
gave "There is 1 unclocked register/latch pin" in the timer, and none with
the clock connected. A group with its flip-flops is 8.37 um wide against 6.21
um without.

Three layouts of the spares were built:

========================================  ==========  ==============  ======================
Layout of the flip-flops                  Top groups  Top flip-flops  Top setup, flow, final
========================================  ==========  ==============  ======================
In the group's row (run 67)               40          80              +45.6 ps
In the row above, centred (run 68)        60          120             -39.0 ps
In the row, where there is room (run 69)  60          80              +31.6 ps
========================================  ==========  ==============  ======================

In the row, the 20 groups of the column between slice columns 2 and 3 no
longer fit: their grid point at x = 487.2 um stands 3.44 um from slice 3's
halo, and a group with flip-flops needs 4.19 um each side. Stacked above the
gates, all 60 groups kept them, but the top that came out missed setup by
39.0 ps at ``ev6_ready``, whose output hold buffers the repair had added.
The kept layout places the flip-flops in every group that has room, so all
60 groups keep their gates and the 20 in the channel hold no flip-flops. The
slice has room in all 45 groups. The project's own check
(``make check-spares-512``) counts them and holds every input, clock and
distance.

Top setup
---------

With the slice back at its outline, the top's placement came out at -193.9
ps and -34,250 ps TNS before the clock tree (run 66), and the repair after
the tree left -134.1 ps. Most failing endpoints were the port counters' 32-bit
increments: synthesis builds each as a chain of some 25 OR gates, sized to
meet the clock by its own estimate with nothing to spare, and placed in the
west region with every counter bit loaded by the read multiplexer's wires
they came out about 190 ps late in RVT::

    g_port[3].u_port_counters.counts[160] ... counts[191]/D   -193.9 ps (placed)

The repair after placement stalled on the longest paths to the slices and
left some 400 counter paths failing. The routed flow then read -5.3 ps, and
the balance found no useful shift, with 69.6 ps of skew at SS and 68.8 at FF.
The derivative's top is now synthesized against the functional constraints
with 150 ps more setup uncertainty on the core clock
(``constraints/cce_top_512_synth.sdc``), and layout and sign-off time the
functional mode's own 40 ps. Synthesis then builds the counters faster, and
the placed top reads -134.5 ps with -166 ps TNS on two paths of the command
sequencer, which the tree stage repairs.

Results
-------

Runs 65 to 71 are on the main checkout. Run 69 is the closing layout of both
levels (commit b09e02f), with the flat check on the flow's extraction. Runs 70
and 71 are sign-off runs of that layout with ``--only``.

=====================================  ======================  ======================
Figure                                 Run 58/59 (record 21)   Runs 69 to 71
=====================================  ======================  ======================
Slice die                              26,931 um2              26,782.6 um2
Top die                                261,409 um2             260,034.0 um2
Slice slew at SS, worst                0.3635 ns (10 over)     within 0.32 ns
Slice setup / hold, sign-off           +72.2 / +12.5 ps        +69.4 / +12.7 ps
Top setup / hold, sign-off             none                    +52.7 / +17.2 ps
Top setup / hold, flow                 -5.0 ps / n/a           +31.6 / +17.7 ps
Flat setup SS / hold FF                +23.5 / +12.3 ps        +59.0 / +9.4 ps
Skew, flat, SS / FF                    55.2 / 53.4 ps          37.1 / 34.5 ps
Latest sink, flat, SS                  515.5 ps                500.5 ps
Port inputs setup, SS                  +20.9 ps                +18.9 ps
Port outputs hold, FF                  +56.1 ps                +45.7 ps
Spare groups, slice / top              45 / 60                 45 / 60
Spare flip-flops, slice / top          0 / 0                   90 / 80
=====================================  ======================  ======================

Sign-off's placement, structure, equivalence, slack, electrical, clocks,
constraint and rebuilt checks pass at both levels (runs 70 and 71); their
goals check names the bench's figure, which ``--only`` does not measure. The
spare flip-flops have no counterpart in the RTL, and the equivalence proof of
the placed slice drops them with the other spare cells (2,813 instances
dropped from the netlist, exit 0, ``make equiv-placed-slice-512``).

Whole sign-off runs and own checks (runs 72 to 74)
--------------------------------------------------

Both levels of the closing layout were then signed off on the main checkout
with ``--record``, which wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS cce_slice_512: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cce_top_512: 30 passed; not applicable: frozen, antenna, faults, record

=============================  ==================  ==================
Figure                         ``cce_slice_512``   ``cce_top_512``
=============================  ==================  ==================
Setup slack, SS                +69.4 ps            +52.7 ps
Hold slack, FF                 +12.7 ps            +17.2 ps
Die area                       26,782.6 um2        260,034.0 um2
Power (workload)               60.66 mW            491.25 mW
Static IR drop (worst rail)    0.389%              1.679%
Mutants caught, all / control  100% / 90%          100% / 100%
Bench runs, in all             77 s                78 s
Sign-off run, wall time        41 min              50 min
=============================  ==================  ==================

The slice's two survivors are the ring read-enable mutants 95 and 106, whose
reason is written out in Sandfly-CCE verification, section Derivative. The
top caught all its mutants, mutant 98 of the release run among them. The
longer ``reconnect`` run takes the bench to 77 and 78 s, which sign-off notes
as over the 40 s that keeps its gate-level and mutant runs short.

The own checks on the sign-off runs' netlists and parasitics, with the
crossing load (``make check-512``):

=====================================  ========================================
Check                                  Result
=====================================  ========================================
Flat setup at SS, hold at FF           +48.4 ps, +12.0 ps
Skew at SS, at FF                      34.0 ps, 33.1 ps
Latest sink at SS                      504.0 ps
Port inputs setup, SS                  +21.7 ps
Port outputs hold, FF                  +45.2 ps
IR sum, slice + top                    VDD 0.372% + 1.603% = 1.975%,
                                       VSS 0.389% + 1.679% = 2.068%
Cells, SLVT share                      slice 3.3%, top 16.2% (routed)
Scan shift                             every chain of both levels
Four-state run                         2,812 checks, none with X or Z
Banned instances                       0 at both levels
Spare cells                            45 groups, 765 gates, 90 flip-flops;
                                       60 groups, 1,020 gates, 80 flip-flops
=====================================  ========================================

The IR sum was first run while the top's sign-off run was still going and
failed on its missing report, as it must. Run again after both sign-off
runs, ``make check-512`` passed every part. The derivative's self-test (``make check-512-selftest``) passed on
these layouts: each of its 18 planted faults, the nine spare-cell cases among
them, failed its check for the planted reason.

Not run: a ``make signoff`` from a clean checkout with the release bars on
the derivative (release 1.3).
