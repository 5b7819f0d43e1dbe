Release 1.1: sign-off from a clean checkout
===========================================

Commit 98d3563 was cloned into an empty folder and built and signed off in
one command, with sign-off's release bars::

    git clone ... && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=11

Make rebuilt release 1.0's layouts from release 1.0's copy of the changed
slice unit, with the stage hashes they were built with at release 1.0, then
the late kit update's ECO on them, release 1.1's functional ECO on those and
the hand-off views of every configuration. It then ran the sign-off of
``cce_slice_eco2`` and ``cce_top_eco2`` and the own checks that read them,
and beside them the equivalence proofs, the four-state run and the
self-tests. It took 1 h 9 min (4,134 s) and ended with exit 0. A CI run shared the
machine for its first 9 minutes.

Sign-off
--------

::

    SIGNOFF PASS cce_slice_eco2: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS cce_top_eco2: 31 passed; not applicable: lock, antenna, faults
    make signoff: every part passed

=============================  ==================  ==================
Figure                         ``cce_slice_eco2``  ``cce_top_eco2``
=============================  ==================  ==================
Setup slack, SS                +35.0 ps            +60.9 ps
Hold slack, FF                 +12.9 ps            +18.0 ps
Power (workload)               37.17 mW            302.79 mW
Cell area                      7,536 um2           4,150 um2
Wire length                    349,298 um          376,667 um
Static IR drop (worst rail)    0.30%               1.23%
Utilization                    56.6%               82.9%
Mutants caught, all / control  29 of 30, 18 of 20  30 of 30, 20 of 20
Lines and branches covered     100%, 99.4%         100%, 99.7%
``frozen``: added, removed     89, 34              47, 0 (from the frozen top)
DRC violations, router         0, 0                0, 0
=============================  ==================  ==================

The slice's ``frozen`` table starts from the late kit update's routed slice
and counts the fix alone; the top's starts from the frozen top and so counts
the kit update's inverters and its 695 swapped masters, with the placement
kept. The ``lock`` checks had nothing to compare, because the clone had no
lock folder beside it; run again in the same clone with the lock folder
beside it, both passed, and ``signoff lock`` passes in the project's
checkout.

Each run's ``record`` check compared its main figures with
``runs/signoff.csv`` (runs 28 and 29) and found them within 2%. The checks
with nothing to judge: ``antenna`` (the kit has no antenna rules),
``faults`` (the project lists none), and ``levels`` at the slice, which holds
no hardened block.

Own checks
----------

Every part of ``make signoff``'s own checks passed, on the sign-off runs'
layouts, netlists and parasitics:

=======================================  =============================================
Check                                    Result
=======================================  =============================================
Equivalence with the new RTL             both syntheses equal to the RTL, the ECO
                                         netlist equal to its synthesis register by
                                         register (exit 0 each)
Against the kit update's layouts         0 banned instances, SRAMs and slices in
                                         place, slice 34 removed and 0 moved or
                                         resized of 51,045, top equal to the byte
Flat timing, crossing load included      setup +29.9 ps SS, hold +12.9 ps FF
Ports against the engines' trees         inputs setup +35.2 ps SS, outputs hold
                                         +97.9 ps FF
Insertion delay, skew                    564.1 ps at SS; 52.7 ps SS, 34.0 ps FF
Cells, SLVT share                        slice 51,100 (2.9% SLVT), top 30,459 (12.2%)
IR drop, slice + top                     VDD 0.186 + 1.229 = 1.415%, VSS 0.304 +
                                         1.131 = 1.435% (limit 2.5%)
Scan shift                               every chain of both levels
Four-state run                           2,812 checks, none with X or Z
Self-tests                               every check failed on its bad input
=======================================  =============================================

Release 1.0's layouts were rebuilt from release 1.0's copy of
``cce_slice.sv``. 49 of their 51 stage sums equal those of release 1.0's
release run, and the four final DEFs are byte-equal. The two that differ are
the GDS merges of the top, whose inputs include the slice's GDS, and a GDS
carries the time at which it was written; ``strmcmp`` finds the slices' GDS
equal.

What failed on the way
----------------------

The first release run, from commit 4c9a99f, built every layout but signed
off nothing: the sign-off branch and the branch of proofs and self-tests both
wrote release 1.0's copy of ``cce_slice.sv`` at once, and one of them applied
the patch to a copy that the other had patched already. The copy is now
written once, in a folder of its own that is renamed into place, and the
cell models that both branches read are written before they start (commits
3be43ab and 98d3563). The same race had stopped a CI run, which was run
again on commit 3be43ab and passed.

Not run: DRC on every window (sign-off samples them), a sign-off run of the
flat design, and release 1.0's sign-off (``make signoff-release-1.0``), which
stands as recorded at release 1.0.
