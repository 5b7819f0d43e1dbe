Derivative: clock split at the larger outlines
==============================================

The derivative's slice is 141 x 190 um and its top 634 x 410 um, against 112 x
151 um and 520 x 332 um in release 1.x, and the top's clock pin is on the west
edge. The 600 ps insertion limit was shared as 300 ps for the top's trunk and
250 ps for the slice's tree. This record follows the split from the first
placement to the routed top.

Slice tree at the first placement
---------------------------------

The slice's tree stage, on placement estimates at the slow corner:

==============================================  ==================  =========
Clock buffers                                   Insertion           Skew
==============================================  ==================  =========
LVT, as release 1.x (not kept)                  219 to 281 ps       57 ps
SLVT above drive 1, root ``BUFx16f``            182 to 230 ps       48 ps
The same, in the kept layout (commit c6ae041)   193 to 237 ps       44 ps
==============================================  ==================  =========

The SLVT buffers take about 45 ps off the slice's tree, and the slice's
layout uses them. No banned master is among them.

Flat trial at the first placement
---------------------------------

With the top's tree built on its first placement (trunk and H of release
1.x on M4 to M7, root delay until the latest sink nears 600 ps on estimates),
both trees were written with their placement estimates and timed flat from the
top's clock pin to every sink, 13,001 in each slice (its 20 SRAM clock pins
included) and 4,689 in the top, 108,697 in all. The top's own estimate put the
slice clock pins at 281 ps before the root delay and 350 ps after two root
delay buffers. The flat figures::

    clock sinks: 108697 (4689 in cce_top_512, 13001 in u_slice0, 80 SRAMs)
    insertion max 541.8 ps at g_port[6].u_port_counters.events[5]$_DFF_P_/CLK
    insertion mean 534.9 ps, skew 21.9 ps                      (slow)
    insertion max 353.7 ps, mean 345.7 ps, skew 55.2 ps          (fast)
    setup WNS 51.2 ps, hold WNS 33.1 ps (slow), hold WNS 1.3 ps (fast)

These figures were taken with a copy of the flat-timing script that named the
derivative's top, before that script took the top's name as a setting. The
latest sink was under about 580 ps, so the structure was kept for the first
route. The make target ``clock-trial-512`` now runs the project's script on
the kept settings below (commit 1e9eb27, one root delay buffer)::

    insertion min 491.5 ps, max 513.7 ps, mean 497.7 ps, skew 22.1 ps   (slow)
    insertion min 274.5 ps, max 332.4 ps, mean 324.2 ps, skew 57.8 ps   (fast)

On placement estimates its port checks fail (inputs setup -20.4 ps at SS,
outputs hold -7.1 ps at FF), because the estimate puts the whole tree earlier
than the routed one; the trial measures the trees and is not a check.

Routed top
----------

Routed, the top reached the slice clock pins much later than its estimate
had put them, where release 1.x's trunk had come out faster than estimated::

    slow: slice clock pins by 415.0 ps, insertion 623.9 ps, skew 85.9 ps, registers' mean 522.7 ps
    fast: slice clock pins by 281.3 ps, insertion 427.7 ps, skew 117.7 ps, registers' mean 306.4 ps

Each buffer of the trunk and the H was timed on the placement estimate and on
the extraction. Two nets of the trunk were 17 and 46 um longer than the run
they span, the west half of the H 25 um longer than the east half, and the
slew at the trunk buffers' inputs rose from 23 ps to 35 to 45 ps. The trunk
runs along the central channel, which also carries every bus between the west
block and the slices, and on M2 to M5 it wove among them. Four layouts of the
top were tried from the same placement, each from its own copy of the
settings:

================================================  ============  =========  ==========  =========
Top clock settings                                Slice pins    Insertion  Skew slow   Skew fast
================================================  ============  =========  ==========  =========
Release 1.x's: M4 to M7, 2 root delay buffers     415.0 ps      623.9 ps   85.9 ps     117.7 ps
M6 and M7 only, priced as M6, 2 buffers           382.4 ps      626.4 ps   58.8 ps     59.0 ps
Repeaters every 50 um in place of 70              stopped       n/a        n/a         n/a
M6 and M7, ``BUFx16f`` trunk, 1 buffer            379.5 ps      602.6 ps   46.2 ps     79.0 ps
M6 and M7, 1 root delay buffer (kept)             351.1 ps      591.4 ps   58.5 ps     61.1 ps
================================================  ============  =========  ==========  =========

Figures are the flow's, on the routed extraction with the slice's timing
model. With repeaters every 50 um the tree stage stopped: the trunk's estimate
reached the slice clock pins at 320 ps, over the 300 ps that the stage holds
it to, because the added buffers cost more than the shorter wires saved. On M6 and M7 the trunk and the H run straight and skew falls by a
third. The larger trunk buffer loaded each wire more and was 33 ps slower from
the first to the last trunk buffer, so it was not kept. Even on M6 the routed
trunk is about 40 ps slower than its estimate, so the root delay now stops
40 ps earlier (a target of 560 ps on estimates in place of 600), which leaves
one delay buffer. The registers' mean stays at 521 ps, near release 1.x's
524 ps, which the port engines' alignment needs (record 07).

Split of the derivative
-----------------------

=======================================  ==============  =====================
Segment, slow corner                     Release 1.x     Derivative
=======================================  ==============  =====================
Top clock pin to slice clock pins        300 ps          285 ps estimated, 315
                                                         ps routed, before the
                                                         root delay
Root delay                               2 buffers       1 buffer, 37 ps
Slice clock pin to every sink            250 ps          240 ps
Latest sink                              575 ps routed   591 ps routed
Skew                                     51 ps           59 ps
=======================================  ==============  =====================

The latest sink is 9 ps under the 600 ps limit on the flow's figure; the
sign-off runs and the flat check of the first full pass (record 18) give the
figures that count.
