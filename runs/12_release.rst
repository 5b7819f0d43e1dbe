Release 1.0: sign-off of both configurations from a clean checkout
===================================================================

Commit db6aa1b was cloned into an empty folder and built and signed off in
one command, with sign-off's release bars::

    git clone ... && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

Make rebuilt both levels from the RTL, the frozen layouts (whose stage
inputs are those of commit f639fb9), the late kit update's ECO of both
levels, and the hand-off views, then ran the four sign-off configurations
one after another and the project's own checks with their self-tests. It
took 2 hours 32 minutes, and ended with exit code 0.

Sign-off
--------

::

    SIGNOFF PASS cce_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS cce_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS cce_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco: 32 passed; not applicable: antenna, faults

============================  ==========  ==========  ==============  ==============
Figure                        cce_slice   cce_top     cce_slice_eco   cce_top_eco
============================  ==========  ==========  ==============  ==============
Setup slack, SS (ps)          +70.0       +88.5       +33.6           +60.7
Hold slack, FF (ps)           +11.8       +17.8       +13.1           +18.0
IR drop VDD / VSS (%)         0.19/0.30   1.23/1.13   0.19/0.30       1.23/1.13
Power (mW)                    37.11       302.28      37.16           302.76
Cell area (um2)               7,501       4,148       7,529           4,150
Utilization, routed (%)       56.4        82.9        56.5            82.9
Wire length (mm)              347.7       376.6       348.5           376.7
Cells added / resized         n/a         n/a         367 / 1,545     47 / 695
Cells moved / removed         n/a         n/a         87 / 0          0 / 0
============================  ==========  ==========  ==============  ==============

Each run's ``record`` check compared its main figures with
``runs/signoff.csv`` and found them within 2%; the file holds this run's figures to six digits and needed no change.

The checks that had nothing to judge: ``antenna`` (the kit has no antenna
rules), ``faults`` (the project lists none of its own), ``levels`` at the
slice (it holds no hardened block), and ``frozen`` in the frozen
configurations. ``rebuilt`` compared the committed abstracts and timing
models of ``views/`` with the rebuilt ones at every level.

The ECO of each level
---------------------

Both levels ran the ECO in ``eco/`` on the frozen routed database
(``make final-slice-eco``, then ``final-top-eco`` on the slice's ECO views).
The flow's own figures, on extraction with the scaled rules:

=========================================  ==================  ==================
ECO figure                                 ``cce_slice``       ``cce_top``
=========================================  ==================  ==================
Drive-1 SLVT instances, before / after     1,339 / 0           649 / 0
AOI/OAI instances, before / after          206 / 0             46 / 0
Drive-1 SLVT fill, before / after          295 / 0             470 / 0
Replaced by LVT twin / larger SLVT         1,231 / 108         649 / 0
Replaced by AO or OA twin and inverter     206                 46
Other cells resized, replaced or moved     0 of 49,133         0 of 29,717
Repairs: slew / setup / hold buffers       1 / 122 / 38        1 / 0 / 0
Cells resized by repair (new or replaced)  57                  0
Nets routed again, router markers          1,694, 0            202, 0
Setup at SS, before / after                +67.7 / +33.0       +47.4 / +47.3
Hold at FF, before / after                 +12.9 / +13.5       +18.1 / +18.1
SLVT share, before / after                 5.1% / 2.8%         14.4% / 12.2%
=========================================  ==================  ==================

"Before" is the frozen layout extracted with the scaled rules; at the top it
is timed with the slice's ECO views, which is why its setup reads lower than
the dry run's +72.7 ps. Sign-off's ``frozen`` check found ports, pins, pin
order, outline and clock tree unchanged at both levels. Its
``cells_resized`` counts the banned instances that were swapped (1,545 and
695), and its ``cells_moved`` the 87 swapped slice cells that the next SLVT
drive widened.

Own checks
----------

Every own check passed, on the frozen layouts and on the ECO's:

=====================================  ================  ================
Check                                  Frozen            ECO
=====================================  ================  ================
Flat setup, SS (crossing load)         +84.7 ps          +51.9 ps
Flat hold, FF                          +11.7 ps          +13.0 ps
Ports: inputs setup SS                 +61.1 ps          +35.3 ps
Ports: outputs hold FF                 +91.1 ps          +97.9 ps
Latest sink, SS                        552.7 ps          564.1 ps
Skew, SS / FF                          50.0 / 33.0 ps    52.7 / 34.0 ps
Crossing load, top / slice nets        786.7 / 466.7 fF  850.5 / 504.7 fF
IR sum VDD / VSS                       1.41% / 1.43%     1.41% / 1.44%
SLVT share, slice / top                5.1% / 14.4%      2.8% / 12.2%
Routed logic cells, slice / top        50,678 / 30,412   51,045 / 30,459
Banned instances left                  n/a               0 / 0
Other cells touched, slice / top       n/a               0% / 0%
SRAMs and slices moved                 n/a               0 / 0
Scan shift, every chain                pass              pass
=====================================  ================  ================

The four-state run is on the RTL, which the ECO leaves unchanged, and
passed. The self-test saw every own check fail on its bad input, among
them the crossing load at fifty times its size, a banned cell put back, a
moved SRAM and the unscaled extraction rules.

What failed on the way
----------------------

Before this run, the dry run of the ECO (record 10) met every target of the
update at each level alone, but the flat check of the two ECO layouts
together missed the port input budget by 6.6 ps. The top's clock got a
fourth root delay step (commit f639fb9), and the layouts were frozen there.
The first record of the ECO top counted no power for its slices, because no
whole sign-off run of the ECO slice existed yet (5.4 mW against 302.8 mW);
it was recorded again after the ECO slice's own run (commit db6aa1b).

Not run: DRC on every window (sign-off samples them), and a sign-off run of
the flat design.
