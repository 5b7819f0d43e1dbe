Release 1.4: sign-off from a clean checkout
===========================================

Release 1.4 holds the mend of record 25 at both connection counts, as the
functional ECO of record 26 on release 1.3's layouts. It was built from an
empty ``build/`` folder in a clean clone, with the lock folder beside it, and
signed off there, in four steps:

1. Commit 18aed9f: ``make -k -j 2 signoff-layouts`` wrote release 1.0's,
   1.1's and 1.3's sources from their patches and rebuilt every layout of
   releases 1.0 to 1.4 at both connection counts and every hand-off view in
   8 minutes (477 s). ``make -k -j 1 signoff-slice-eco4 signoff-top-eco4
   check-eco4 SIGNOFF_FLAGS=--release`` then signed off the 256-connection
   levels with the release bars and ran their own checks (runs 90 to 92,
   3,546 s), with ``make signoff-side`` beside it (the proofs, the four-state
   run and every self-test, 896 s, exit 0).
2. The derivative's ECO levels had no figures in ``runs/signoff.csv`` yet,
   and sign-off refuses to write the record in a release run (``SIGNOFF
   ERROR: CI and releases compare figures with the record; write it in a run
   of your own``). Their first whole runs were made in the same build with
   ``--record``, followed by ``make check-512-eco check-512-eco-selftest``
   (runs 93 to 95, 5,414 s). The figures were committed as commit 578f985.
   One own check, the cell count of the derivative top, stopped on that run
   because it read the 256-connection slice's abstract; commit fd93028 gives
   it the derivative's.
3. The clone was fast-forwarded to commit fd93028, which changes only
   ``runs/signoff.csv`` and that check, and the derivative's levels were
   signed off again with the release bars, followed by ``make
   check-512-eco`` (runs 96 to 98, 4,641 s). Both passed with their
   ``record`` checks, and every own check passed.
4. At the same commit the 256-connection levels were signed off again with
   the release bars, followed by ``make check-eco4`` (runs 99 to 101,
   2,830 s), so that every level has passed the release bars at commit
   fd93028. Both passed, every figure equal to runs 87 and 88 but the
   simulator's time, and every own check passed with run 89's figures.

Apart from a one-second cell count in the main checkout, no other job
shared the machine. The single command ``make signoff
SIGNOFF_FLAGS=--release`` runs the same targets in one go; it was not run as
one command from a clean checkout of fd93028.

Sign-off
--------

At commit 18aed9f, the 256-connection levels with the release bars and the
derivative's with ``--record``::

    SIGNOFF PASS cce_slice_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco4: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cce_slice_512_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cce_top_512_eco: 31 passed; not applicable: antenna, faults, record

With the release bars at commit fd93028::

    SIGNOFF PASS cce_slice_512_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_512_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS cce_slice_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco4: 32 passed; not applicable: antenna, faults

=============================  ==================  ================  =====================  ===================
Figure                         ``cce_slice_eco4``  ``cce_top_eco4``  ``cce_slice_512_eco``  ``cce_top_512_eco``
=============================  ==================  ================  =====================  ===================
Setup slack, SS                +29.3 ps            +60.9 ps          +69.3 ps               +52.7 ps
Hold slack, FF                 +12.9 ps            +18.0 ps          +12.7 ps               +17.2 ps
Power (workload)               40.56 mW            329.94 mW         66.32 mW               536.55 mW
Macro power                    30.01 mW            324.50 mW         50.01 mW               530.58 mW
Cell area                      7,539 um2           4,150 um2         11,841 um2             4,264 um2
Wire length                    349,592 um          376,673 um        593,754 um             366,992 um
Static IR drop, VDD and VSS    0.186%, 0.304%      1.341%, 1.234%    0.372%, 0.389%         1.752%, 1.835%
Mutants caught, all / control  97% / 90%           100% / 100%       100% / 90%             100% / 100%
=============================  ==================  ================  =====================  ===================

The 256-connection levels' figures equal those of the main checkout's runs 87
and 88, every one of them but the simulator's time, and their ``record``
checks passed. Each SRAM of a derivative slice counts 5.000 to 5.003 mW
(50.009 mW of macro power for ten), by ``make check-512-eco-sram-power`` on the
run's power report. With the SRAMs at 5 mW the derivative slice's power rose
from 60.66 mW (release 1.3) to 66.32 mW and its top's from 491.25 to
536.55 mW; the slice's drop stayed at 0.389% and the top's rose from 1.679% to
1.835%, against the top's limit of 1.9%.

Own checks
----------

``make check-eco4`` passed every part on the 256-connection runs' layouts,
netlists and parasitics with the figures of run 89: flat setup +23.6 ps at SS
and hold +12.9 ps at FF, skew 52.7 and 34.0 ps, latest sink 564.1 ps, ports
+35.2 ps in at SS and +97.9 ps out hold at FF, IR sums VDD 1.527% and VSS
1.538%, each SRAM at 5.000 to 5.003 mW.

``make check-512-eco`` on the derivative's ``--record`` runs (run 95):

=========================================  =============================================
Part                                       Result
=========================================  =============================================
Compare with release 1.3's layouts         pass: slice 5 cells removed, 27 added, 0 resized or moved (0.01%); top 1 and 2
Flat timing, func, SS and FF               pass: setup +43.6 ps, hold +10.9 ps
Skew, latest sink                          34.1 ps at SS, 33.2 ps at FF; 504.2 ps at SS
Ports against the engines' trees           inputs setup +21.7 ps at SS, outputs hold +45.2 ps at FF
Cells                                      FAIL: the top's DEF was read with the 256-connection slice's abstract (ODB-0421)
IR sum, slice + top                        pass: VDD 0.372% + 1.752% = 2.124%, VSS 0.389% + 1.835% = 2.224% (limit 2.5%)
Scan shift of every chain, four-state run  pass
Banned instances, spare cells              pass: 0; slice 45 groups, top 60 (20 without flip-flops)
SRAM power                                 pass: ten SRAMs at 5.000 to 5.003 mW
=========================================  =============================================

The cell count was run again from commit fd93028 on the same layouts and
passed (slice 84,016 logic cells, SLVT 3.3%, utilization 56.5%; top 31,763,
SLVT 16.2%). ``make check-512-eco-selftest`` caught each of its planted faults.
On the release runs of commit fd93028 (run 98) every part of ``make
check-512-eco`` passed, the cell count included, with the figures above.
Against release 1.3's derivative (run 80) flat setup fell from +48.4 ps to
+43.6 ps and hold from +12.0 ps to +10.9 ps.

Two builds
----------

The clean build's GDS and DEF of every level of releases 1.0 to 1.4, at both
connection counts, equal those of the main checkout's build, made seven hours
earlier on the same machine, to the byte, and so do their stage sums. The
fix that writes the GDS without dates (commit f47f5ba) is thus shown by two
independent builds.
