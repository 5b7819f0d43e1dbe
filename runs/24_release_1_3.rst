Release 1.3: sign-off from a clean checkout
===========================================

Release 1.3 holds release 1.2's 256-connection levels and the closed
512-connection derivative. Commit 10c9663 was cloned into an empty folder,
with the lock folder beside it, and built and signed off in one command with
sign-off's release bars on all four levels::

    git clone ... && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

Make wrote release 1.0's and release 1.1's sources from their patches,
rebuilt release 1.0's layouts, the late kit update's ECO, release 1.1's and
release 1.2's functional ECOs, the derivative's two levels beside them and
every hand-off view, in about 12 minutes. It then ran the sign-off of
``cce_slice_eco3`` and ``cce_top_eco3`` and the own checks that read them,
the derivative's two sign-off runs and its own checks, and beside them the
equivalence proofs, the four-state run and the self-tests. It took
4 h 30 min (16,193 s) on the project's machine and ended with exit 0. Other
jobs shared the machine for most of it: release 1.4's ECO layouts, sign-off
runs with ``--only`` and a CI run, which slowed the derivative's runs most.

Sign-off
--------

::

    SIGNOFF PASS cce_slice_eco3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco3: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cce_slice_512: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cce_top_512: 31 passed; not applicable: frozen, antenna, faults

=============================  ==================  ==================  ==================  ==================
Figure                         ``cce_slice_eco3``  ``cce_top_eco3``    ``cce_slice_512``   ``cce_top_512``
=============================  ==================  ==================  ==================  ==================
Setup slack, SS                +35.0 ps            +60.9 ps            +69.4 ps            +52.7 ps
Hold slack, FF                 +12.9 ps            +18.0 ps            +12.7 ps            +17.2 ps
Power (workload)               37.17 mW            302.78 mW           60.66 mW            491.25 mW
Cell area                      7,534 um2           4,150 um2           11,838 um2          4,264 um2
Wire length                    349,237 um          376,667 um          593,565 um          367,156 um
Static IR drop (worst rail)    0.304%              1.229%              0.389%              1.679%
=============================  ==================  ==================  ==================  ==================

Every run's ``record`` check compared its figures with ``runs/signoff.csv``
(runs 54, 55, 72 and 73) and found them within 2%, and every figure above
equals the recorded one, so the file needs no change. The ``lock`` check
passed at every level.

Own checks
----------

Every own check of release 1.2's levels passed on the sign-off runs'
layouts: the compare with release 1.1's layouts, flat timing (setup
+34.2 ps at SS, hold +12.9 ps at FF, skew 52.7 and 34.0 ps), cells, the IR
sum (VDD 0.186% + 1.229% = 1.415%, VSS 0.304% + 1.131% = 1.435%), scan shift
of every chain, the four-state run, the ECO's proofs and every self-test.
Every own check of the derivative passed too: flat timing (setup +48.4 ps at
SS, hold +12.0 ps at FF, skew 34.0 and 33.1 ps, latest sink 504.0 ps, ports
+21.7 ps in at SS and +45.2 ps out hold at FF), cells, the IR sum (VDD
0.372% + 1.603% = 1.975%, VSS 0.389% + 1.679% = 2.068%), scan shift, the
four-state run, banned instances (0), spare cells, and its self-test.

Power sources
-------------

Make writes the derivative slice's feed points from the top's grid
(``make power-sources-512``). The committed copy was from the top before the
slice went back to its locked outline, with the slice columns 0.378 um
further east, and the release build wrote it again; the derivative's runs
used the written copy, which is now committed. Their figures equal those of
runs 72 and 73.

Not shown
---------

The main checkout's build of the machine that made release 1.2 is gone, so
the stage sums of this build were not compared with an earlier build's, and
the GDS-date fix is not shown by two independent builds.
