Release 1.2: sign-off from a clean checkout
===========================================

Commit ce594b4 was cloned into an empty folder, with the lock folder beside
it, and built and signed off in one command with sign-off's release bars on
release 1.2's configurations::

    git clone ... && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

Make wrote release 1.0's and release 1.1's sources from their patches,
rebuilt release 1.0's layouts, the late kit update's ECO on them, release
1.1's functional ECO on those and release 1.2's on release 1.1's, the
derivative's two levels beside them, and every hand-off view, in 7 minutes.
It then ran the sign-off of ``cce_slice_eco3`` and ``cce_top_eco3`` and the
own checks that read them, the derivative's two sign-off runs and its own
checks, and beside them the equivalence proofs, the four-state run and the
self-tests. It took 3 h 2 min (10,914 s) on the project's machine and ended
with exit 0. Other jobs shared the machine: layout runs and sign-off runs
with ``--only`` of the derivative on the main checkout.

Sign-off
--------

::

    SIGNOFF PASS cce_slice_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco3: 32 passed; not applicable: antenna, faults
    SIGNOFF OPEN cce_slice_512 (not signed off): 26 passed; open: electrical, goals, record; ...
    SIGNOFF OPEN cce_top_512 (not signed off): 27 passed; open: levels, goals, record; ...
    make signoff: every part passed

=============================  ==================  ==================
Figure                         ``cce_slice_eco3``  ``cce_top_eco3``
=============================  ==================  ==================
Setup slack, SS                +35.0 ps            +60.9 ps
Hold slack, FF                 +12.9 ps            +18.0 ps
Power (workload)               37.17 mW            302.78 mW
Cell area                      7,534 um2           4,150 um2
Wire length                    349,237 um          376,667 um
Static IR drop (worst rail)    0.30%               1.23%
Utilization                    56.6%               82.9%
Mutants caught, all / control  29 of 30, 18 of 20  30 of 30, 20 of 20
Sign-off run, wall time        30 min              37 min
=============================  ==================  ==================

Both runs' ``record`` checks compared their main figures with
``runs/signoff.csv`` (runs 54 and 55) and found them within 2%, so the file
needs no change. The ``lock`` check passed at both levels. The checks with
nothing to judge: ``antenna`` (the kit has no antenna rules), ``faults``
(the project lists none), and ``levels`` at the slice.

Own checks
----------

Every own check of release 1.2 passed, on the sign-off runs' layouts,
netlists and parasitics: the compare with release 1.1's layouts (0 banned
instances, 0 other cells touched, the top equal to the byte), flat timing
(setup +34.2 ps at SS, hold +12.9 ps at FF, skew 52.7 and 34.0 ps, latest
sink 564.1 ps), the ports against the engines' trees (inputs +35.2 ps at SS,
outputs hold +97.9 ps at FF), cells, the IR sum (VDD 0.186% + 1.229% =
1.415%, VSS 0.304% + 1.131% = 1.435%), scan shift of every chain, the
four-state run, the ECO's proofs (both syntheses and the ECO netlist, exit
0) and every self-test.

Stage sums
----------

Of the 119 stage sums that the clean build and the main checkout both hold,
87 are equal, among them every stage of releases 1.0, 1.1 and 1.2 but the
four tops' GDS merges, and the final DEFs of all eight release layouts are
equal byte for byte. The four that differ are the GDS merges of the four tops,
whose inputs hold the slice's GDS, and a GDS then carried the time at which
it was written. The derivative's 28 differ because the main checkout had
moved on to the closing layout (record 22).

The derivative
--------------

The derivative's runs are those of the record 21 layout, not of the closing
one, and stand OPEN on its pending rows of that commit: the die area goals,
the slice's slew at SS, and the record rows. Its own checks passed on
sign-off's parasitics of that layout, the flat check at both corners:

=====================================  ==============
Flat check, record 21 layout           Run 64
=====================================  ==============
Setup WNS, SS                          +16.6 ps
Hold WNS, FF                           +12.4 ps
Skew, SS / FF                          51.7 / 55.7 ps
Latest sink, SS                        527.4 ps
Port inputs setup, SS                  +27.2 ps
Port outputs hold, FF                  +180.0 ps
=====================================  ==============

Its top's mutation check found one survivor, mutant 98, the setup's clear
of a connection's backlog bit stuck off in slice 3, which the bench of that
commit looked for in slice 0 only. The bench now looks in every slice.

Not run: ``make signoff-release-1.1`` and ``make signoff-release-1.0``,
whose sign-off stands as recorded at those releases.
