Release 1.4: the send's range and the reset registers as a functional ECO
=========================================================================

The mend of record 25 changes two places of the RTL: the send's ring write in
stage D of ``cce_slice.sv`` takes the acknowledgment's range condition, and
the top's and the slice's reset registers are asserted asynchronously. It was
made as a functional ECO on release 1.3's routed databases at both connection
counts (``eco/send_reset.mk``), by the method of releases 1.1 and 1.2 with one
step added.

Register swap
-------------

The reset registers change their kind of flip-flop, which the functional
patch cannot express, since it copies combinational cones between registers
that both netlists hold. ``eco/register_swap.py`` replaces each of them by the
new synthesis's flip-flop (``DFFASRHQNx1``, set or cleared by the reset, its
data and other control pin tied), on the same clock net and output net, and
closes the scan chain over it: the hold buffer that fed the next scan input
moves to the old register's scan input. It writes the old netlist with the
swap too, and the functional patch runs against that:

============================  =============  ===========  =================  ===============
Figure                        ``cce_slice``  ``cce_top``  ``cce_slice_512``  ``cce_top_512``
============================  =============  ===========  =================  ===============
Endpoints, of which changed   10,104, 1      6,838, 0     14,521, 1          not counted, 0
Patch cells added, removed    29, 6          0, 0         19, 4              0, 0
Registers swapped, tie cells  1, 2           1, 1         1, 2               1, 1
============================  =============  ===========  =================  ===============

At the slice the one changed endpoint is ``stage_stamp[0]``, the send's ring
write. At the top no endpoint differs on 2,048 random patterns once the
register is swapped.

ECO
---

``eco/functional.tcl`` inserted, legalized, routed and repaired as for the
earlier releases. Its report of the patch's paths now runs through the
patch's own nets: it named the first ECO's prefix and found no net at a top.
The ECO stages of releases 1.1 and 1.2 ran again on the changed script and
gave byte-equal databases.

========================================  ===============  ===============  =================  ===============
Flow figure                               ``cce_slice``    ``cce_top``      ``cce_slice_512``  ``cce_top_512``
========================================  ===============  ===============  =================  ===============
Cells added (patch, repair), removed      50 (32, 18), 7   2 (2, 0), 1      27 (22, 5), 5      2 (2, 0), 1
Other cells resized or moved              0                0                0                  0
Change, share of the level's logic cells  0.11%            0.01%            0.04%              0.01%
Nets routed again, router markers         84 + 99, 0       6, 0             63 + 64, 0         6, 0
Setup at SS before, after                 +14.3, +4.7 ps   +47.3, +47.4 ps  +65.9, +58.3 ps    +2.1, +2.1 ps
Hold at FF before, after                  +13.3, +13.3 ps  +18.1, +18.1 ps  +13.4, +13.4 ps    +17.7, +17.7 ps
========================================  ===============  ===============  =================  ===============

The flow's figures are on its own extraction with the update's rules. At the
slice, setup fell to -28.7 ps once the patch was routed and a repair round
on the patch's nets brought it to +4.7 ps; the worst path after it runs from
the event queue's read pointer to the ring SRAM. Sign-off with ``--only
frozen,slack,electrical`` on the four layouts (runs 83 to 86) gave setup
+29.3, +60.9, +69.3 and +52.7 ps at SS and hold +12.9, +18.0, +12.7 and
+17.2 ps at FF, and passed ``frozen`` with the two swapped registers excepted
from the clock tree and ``electrical``.

Proofs
------

Every synthesis of the new RTL is proved equal to it (the slice's two, the
top's two, the derivative's two), and every ECO netlist is proved equal to
its banned-barred synthesis register by register (``make equiv-slice-eco4
equiv-top-eco4 equiv-slice-512-eco equiv-top-512-eco``, exit 0 each). The
self-test shows release 1.3's slice failing against the new synthesis, and the
slice with the registers swapped but the send's cone unpatched failing at
exactly ``stage_stamp[0]``.

Power at 5 mW an SRAM
---------------------

The requirements take 5 mW per SRAM for the drop. Release 1.3's sign-off took
what the SRAM's Liberty view gives (its internal power and 0.129 mW of
leakage). Release 1.4's slice configurations give ``[power] macro_mw`` =
5.0 and read a copy of the SRAM's view without internal power and with its
leakage zero (``scripts/sram_power_view.py``, written into ``build/power``),
so each instance counts exactly 5 mW.

Sign-off
--------

Whole sign-off runs on the main checkout, with ``--record`` (the first runs of
these configurations, so their figures were written to ``runs/signoff.csv``
and not compared)::

    SIGNOFF PASS cce_slice_eco4: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cce_top_eco4: 31 passed; not applicable: antenna, faults, record

The first slice run was stopped: its ``rtl`` check failed on the design
description, which still said that ``rst_n`` resets the slice synchronously
(``fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets
registers only asynchronously``). Release 1.4's slice descriptions now say
``"sync": false``, and the run above passed with it.

=============================  ==================  ================
Figure                         ``cce_slice_eco4``  ``cce_top_eco4``
=============================  ==================  ================
Setup slack, SS                +29.3 ps            +60.9 ps
Hold slack, FF                 +12.9 ps            +18.0 ps
Power (workload)               40.56 mW            329.94 mW
Cell area                      7,539 um2           4,150 um2
Wire length                    349,592 um          376,673 um
Static IR drop (worst rail)    0.304%              1.341%
Mutants caught, all / control  97% / 90%           100% / 100%
=============================  ==================  ================

Each SRAM of the slice counts 5.000 to 5.003 mW (30.006 mW of macro power for
six), by ``make check-eco4-sram-power`` on the run's power report. The slice's
drop did not move (VDD 0.186%, VSS 0.304%): its worst points are at clock
buffers inside the logic, away from the SRAMs' supply pins. The top's drop
rose from 1.229% to 1.341% with the slices' higher power.

Own checks
----------

Every own check of release 1.4's 256-connection levels passed on the sign-off
runs' layouts, netlists and parasitics (``make check-eco4``, run 89): the
compare with release 1.3's layouts (0 banned instances, 7 cells of the slice
and 1 of the top touched, 0.01%), flat timing (setup +23.6 ps at SS, hold
+12.9 ps at FF, skew 52.7 and 34.0 ps, latest sink 564.1 ps, ports +35.2 ps
in at SS and +97.9 ps out hold at FF), cells, the IR sum (VDD 0.186% + 1.341%
= 1.527%, VSS 0.304% + 1.234% = 1.538%), scan shift of every chain through the
closed chains, and the four-state run; the SRAM power check and
``check-eco4-selftest`` (six planted faults, each caught) were run beside
it. Flat setup is 10.6 ps below release 1.2's +34.2 ps.

Not run
-------

The whole sign-off runs of ``cce_slice_512_eco`` and ``cce_top_512_eco`` and
``make check-512-eco`` on their parasitics were not run. Of the derivative's
ECO levels, sign-off's ``frozen``, ``slack`` and ``electrical`` checks, the
compare with release 1.3's layouts and every proof have passed.
