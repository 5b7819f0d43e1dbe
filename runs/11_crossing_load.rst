Crossing load between the levels
================================

The top routes across the slices on M6, between the slices' straps, and on
M7. The slice's extraction sees no wire above its own, and the top's sees
the slices only as abstracts, so the capacitance between a top wire and the
slice wires under it was in no timing view. This run measures it and times
both levels flat with it.

``scripts/crossing_load.py`` reads both routed DEFs, places the slice's
M4, M5 and M6 shapes (signal wires and supply straps) in each of the eight
instances, and pairs every top wire on M6 or M7 with the shapes under it
or, on M6, beside it. A lower shape is widened to its track pitch and the
top wire to one track either side, so that a full lower layer gives exactly
the kit's capacitance of a wire over a plane (the extraction rules' fringe
of both edges, ``Metal N OVER M``), and a lone wire gets one track's share
of it. A strap beside a top wire on M6 adds the rules' coupling at that
spacing. Nothing is credited for the layers between, so M4 under M5 counts
in full, and the figure is an upper bound. The load lands on the top net and
on the slice net (supply straps load only the top net), spread over the
net's load pins in a copy of each level's parasitics. The flat check then
reads these copies at both corners and lists the slack through the most
loaded nets of each level.

The layouts are those of commit f639fb9, with the parasitics of sign-off:
the slice's full run and the top's record run. The same check without the
load (``FLAT_CROSSING=0``) gives the comparison::

    make check-flat-timing FLAT=build/checks/cmp_loaded ...
    make check-flat-timing FLAT=build/checks/cmp_unloaded FLAT_CROSSING=0 ...

Measured crossing
-----------------

::

    top wires over the slices: 19388 um of M6, 4976 um of M7
    top nets loaded: 722, total 786.7 fF
    slice nets loaded: 10454 over 8 instances, total 466.7 fF
    pairs M6 over slice M4: 7248
    pairs M6 over slice M5: 33084
    pairs M7 over slice M4: 13110

The most loaded nets and the slack through them, at SS and FF:

=================================  ========  ============  ===========
Net                                Load fF   Setup SS ps   Hold FF ps
=================================  ========  ============  ===========
``net6298`` (top)                  14.83     +295.8        +247.8
``net16144`` (top)                 14.78     +226.5        +236.8
``net16145`` (top)                 14.43     +243.4        +228.8
``net3627`` (top)                  12.10     +206.7        +272.1
``u_slice0/_10735_``               1.78      +488.9        +33.4
``u_slice4/_39319_``               1.45      +124.8        +84.6
=================================  ========  ============  ===========

Most of the crossing nets are the buses between the west region and the
slices, registered at both ends with about half a period of slack. A top
net gains at most 14.8 fF, about a fifth of its own wire, and a slice net at
most 1.8 fF. Among the slice nets are clock leaf nets of slices 0 and 4,
which the top's central buses cross.

Slack before and after
----------------------

===============================  ===========  ===========
Flat check                       Without      With load
===============================  ===========  ===========
Setup WNS, SS                    +86.4        +84.7
Hold WNS, FF                     +11.7        +11.7
Port inputs setup, SS            +61.0        +61.1
Port outputs hold, FF            +90.9        +91.1
Latest sink, SS                  551.4        552.7
Skew, SS / FF                    48.8 / 33.9  50.0 / 33.0
===============================  ===========  ===========

The load costs 1.7 ps of setup and no hold, and the setup margin at SS
stays above 50 ps at both levels, so the crossing stays where it is and
needs no corridors or shields. The flat check keeps the load from now on,
for the frozen layouts and, with the scaled rules, for the ECO. Its
self-test fails on loads fifty times the measured ones (setup WNS
-2,328.6 ps) and on a level that the loads don't name.

Not measured: coupling between a top wire and a slice wire as a delta delay
(the load is static, as in the rest of the flow's timing), and shielding by
the layers between, which would only lower the figure.
