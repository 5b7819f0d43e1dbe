Top clock tree and routing
==========================

Commit e34614a, ``make final-top`` on the routed slice's views, then
``signoff run signoff/cce_top.toml --only slack,electrical,clocks``.

The clock runs from the west pin along the central channel as a scripted
trunk (a repeater at most every 70 um, double width and spacing) and splits
into a balanced H with one buffer a column to the north and south slice clock
pins. The tree builder adds only the tree of the top's own registers, behind a
tap at the trunk's root, delayed until their mean arrival equals the slice
pins' mean arrival plus the slice's internal latency from its Liberty
(225 ps).

====  ==================================  ======  =====  ====================  ===============
Run   Change                              Setup   Hold   Routing               Skew, slice pins
====  ==================================  ======  =====  ====================  ===============
1     counters in the central channel     +106.5  +15.0  global route error:   46 ps, 261 ps
                                                         29% of the die over
2     unnamed logic grouped by its nets   n/a     n/a    5% over, horizontal   n/a
                                                         overflow 104,739
3     counters in the west region, LVT    +69.6   +7.8   no overflow, no       50 ps, 296 ps
      trunk                                              markers
4     the same with an SLVT trunk         +86.6   +12.8  no overflow, no       46 ps, 251.5 ps
                                                         markers
====  ==================================  ======  =====  ====================  ===============

In run 1 the placement regions kept out every cell without a module name.
Synthesis flattens modules, so the counter adders and the read multiplexers
were pushed into the edge strips and channels, and 3,166 nets crossed just
east of the west region. In run 2 the central channel still lacked the
horizontal tracks for about 2,300 bus segments of 60 to 120 um and the
counters' own wiring. Moving the 64 counters into the west region (run 3)
made their read loop local (+171 ps) and removed the overflow. The trunk then
needed 34 ps more after routing than estimated (262 to 296 ps against a
budget of 300 ps), which SLVT repeaters in the trunk and the H (about 14
cells) brought back to 251.5 ps.

Sign-off on the routed top::

    PASS  slack        48 of 48 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed

Setup +83.0 ps at the slow corner, hold +13.2 ps at the fast corner, top
register latency 439 ps, skew among the top's registers 25 ps, clock slew
34 ps. The area is 140,118 um2, 83% of the core with the slices, and the top
holds 29,940 standard cells against 16,616 after synthesis, of which 2,685 are
hold buffers (1,081 on scan inputs, 546 on slice inputs).

Not checked in this run: DRC, LVS, routing, IR drop, power and the function
checks of the top. The floorplan check of the top reads only the placed DEF.

The flat port check beside sign-off then timed the grant outputs against the
port engines' 600 ps trees and found output hold at -15.3 ps (slow) and
-36.1 ps (fast): the outputs launch about 145 ps before the engines capture.
The output ports now carry a minimum output delay of -165 ps in the SDC so
that the flow repairs their hold.
