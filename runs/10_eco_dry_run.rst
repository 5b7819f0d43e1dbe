Late kit update, dry run of the ECO
===================================

The late kit update bans every drive-1 SLVT cell and every AOI or OAI cell
with four or more inputs, and raises the wire capacitance of M1 to M7 by 8%
in placement estimates and extraction. Before the layout is frozen, the ECO
that applies it was run on copies of both levels' final databases (the
layouts of commit 3718b66, whose stage hashes matched), at four threads, with
the scripts of commit d47ebc3 (the verdict's self-test added later)::

    make eco-kit eco-rules-check test-eco-rules-check THREADS=4
    make eco-dry-slice eco-dry-top test-eco-verdict THREADS=4
    make equiv-eco-dry-slice equiv-eco-dry-top THREADS=4

The top was timed with the slice's views as signed off, not with views of the
slice after its ECO. Each level's dry run took under 30 s.

Banned masters
--------------

``eco/banned_cells.py`` reads the Liberty files of the design (slow corner,
three flavours). A master is banned as drive-1 SLVT when its name ends in
``x1_ASAP7_75t_SL`` exactly (``xp33`` and ``x1p5`` are other drives), and as
AOI/OAI when its name starts with AOI or OAI and its Liberty cell has four or
more input pins. Of 607 cells, 36 are banned as drive-1 SLVT and 102 as
AOI/OAI, four of the latter (AOI211x1, AOI221x1, AOI22x1, OAI22x1 in SLVT)
being in both classes and listed once. The compound cells named A2O1A1I and
O2A1O1I are not counted, and the platform's dont_use list keeps them out of
the design anyway.

The decap cell DECAPx1 in SLVT has no Liberty view, so it is not on the list.
It is drive-1 SLVT all the same, and the ECO leaves it out of the new fill
(295 at the slice, 482 at the top before the ECO).

Scaled extraction rules
-----------------------

Each row of an OVER, UNDER, OVERUNDER or DIAGUNDER table of the extraction
rules holds spacing, coupling capacitance, fringe capacitance and resistance,
in that order. RESOVER tables hold geometry and resistance only.
``eco/scale_rules.py`` multiplies the two capacitance columns of every table
of metals 1 to 7 by 1.08 (2,005 rows) and leaves the resistance column, the
RESOVER tables and metals 8 and 9 as they are. The estimates take the same
factor on the capacitance of each ``set_layer_rc`` of M1 to M7 and of both
``set_wire_rc`` lines.

``make eco-rules-check`` extracts the routed slice with the kit's rules and
with the scaled copy and compares the SPEF totals::

    kit rules:    51949 nets, 67382.135 fF, 548041 resistors, 17850315.306 ohm
    scaled rules: 51949 nets, 72772.700 fF, 548041 resistors, 17850315.291 ohm
    capacitance ratio 1.08000, resistance ratio 1.0000000

The check fails on the kit's own, unscaled files
(``make test-eco-rules-check``)::

    FAIL total capacitance rose by 1.00000, not 1.08

The slice routes only up to M5, so the check does not cover M6 and M7, and
no signal of either level runs on M8 or M9.

How the ECO replaces cells
--------------------------

The fill is taken out and every banned instance replaced:

* A drive-1 SLVT cell becomes its LVT twin, which has the same outline and
  pin shapes, so that neither the cell nor its wires move.
* A swapped cell whose output then has less than 40 ps of setup slack gets
  the next SLVT drive instead (x2 for most), in up to three passes. FAx1 has
  no other drive and stays LVT.
* An AOI or OAI cell becomes its AO or OA twin of the same flavour, at the
  smallest allowed drive, followed by an inverter. The twin keeps the
  instance's name. A master without such a twin (AOI311, AOI321, OAI32,
  OAI311, OAI321, OAI322) stops the ECO with an error. Neither level uses
  one.

The banned masters are then set dont_use, and repair runs from the scaled
extraction with every cell that was there before locked: slew and
capacitance with the scan enable's case analysis lifted, setup to a 40 ps
margin and hold to 5 ps. Only the new and changed cells are legalized, and
only the nets whose pins are new or moved are routed again.

Figures
-------

Setup is at the slow corner and hold at the fast corner, both on the scaled
extraction, in ps. "Before" is the signed-off layout re-extracted with the
scaled rules, so it already includes the 8% capacitance. "Other cells" are
the logic cells that were not banned, without taps, fill and SRAMs.

===============================================  ==================  ==================
Figure                                           cce_slice           cce_top
===============================================  ==================  ==================
Drive-1 SLVT instances, before / after           1,339 / 0           649 / 0
AOI/OAI instances, before / after                206 / 0             46 / 0
Drive-1 SLVT fill, before / after                295 / 0             470 / 0
Replaced by the LVT twin                         1,231               649
Replaced by the next SLVT drive                  108                 0
Replaced by a twin and an inverter               206                 46
Other cells resized, replaced or moved           0 of 49,133 (0%)    0 of 29,717 (0%)
Cells added                                      367                 47
Repairs: slew / setup / hold buffers             1 / 122 / 38        1 / 0 / 0
Nets routed again                                1,694               202
Router markers                                   0                   0
Setup, functional, before / after                +67.7 / +33.0       +72.7 / +72.6
Hold, functional, before / after                 +12.9 / +13.5       +18.1 / +18.1
Setup, shift, before / after                     +4467.7 / +4433.0   +3687.5 / +3688.1
Hold, shift, before / after                      +12.9 / +13.5       +18.1 / +18.1
Slew and capacitance misses, before / after      0 / 0               0 / 0
SLVT share of logic cells, before / after        5.1% / 2.8%         14.4% / 12.2%
Standard-cell area, before / after (um2)         7,501 / 7,529       n/a
===============================================  ==================  ==================

The top's column is the layout with the fourth root delay step (see Flat
timing below), dry-run again with ``make eco-dry-top`` at commit 3b1a2f3;
its cell area was not reported. The 206 cells added at the slice beyond the
repairs are the inverters of the decomposed cells, and so are 46 at the top. The setup repair also resized 57
cells, all of them new or in place of banned ones. The die, the pins, the
SRAMs and the slices stand where they stood, and every clock net keeps its
pins (398 at the slice, 271 at the top). Both results are equivalent to the
RTL (equivalence check, scan enable held low, the slices as black boxes at
the top).

At the slice, the extraction with the scaled rules alone costs 0.7 ps of
setup (68.4 to 67.7 ps on the flow's own extraction). The cell swap costs
the rest. The worst path after the ECO runs from ``ev_valid`` through three
full adders that had been SLVT::

    87.0  996.8 v _78405_/SN (FAx1_ASAP7_75t_L)
    55.7 1052.5 ^ _78408_/CON (FAx1_ASAP7_75t_L)
    89.5 1142.0 ^ _78410_/SN (FAx1_ASAP7_75t_L)

At the top, the drive-1 SLVT cells sit off the critical paths. On the
layout before the fourth root delay step the scaled extraction cost 11.3 ps
(81.8 to 70.5 ps).

What failed on the way
----------------------

The first run repaired setup to a 20 ps margin and hold to the route's 15 ps,
and stopped at the fill (below). Its hold repair had added 802 buffers for 38
endpoints, because the worst hold before the ECO, 12.9 ps, was already under
that margin. The second run aimed at 10 and 5 ps and swapped every drive-1
SLVT cell to LVT: the slice's setup fell from +67.7 to -25.7 ps before repair,
and repair brought it back to +9.3 ps with 203 buffers and 38 hold buffers.
The cells that end up near the setup limit now get the next SLVT drive
instead, which leaves +14.4 ps before repair.

The first fill stopped on a three-site gap::

    [ERROR DPL-0002] Could not fill gap of 3 sites (0.16x0.27 um) at (25.87, 1.08) um between hold7726 and TAP_TAPCELL_ROW_0_1102

The fill list had been filtered by the platform's dont_use list, which bars
FILLERxp5. Only banned and drive-1 SLVT masters are now left out of the fill.

The ECO ends with a verdict on the update's targets, and the dry-run
targets fail when it is not PASS. Its self-test first ran the ECO on a slice
whose cells were all made SLVT, and the verdict passed: the swap of the
drive-1 cells alone brought the SLVT share from 100% to 27.2%. The self-test
(``make test-eco-verdict``) now runs it on a slice whose cells are all RVT::

    func setup_ss before -568.6 replaced -581.4 after -556.9
    FAIL setup missed

With the old cells locked, repair changed none of them. A setup margin of
60 ps gave the same +33.0 ps after routing as 40 ps, and 10 ps gave +9.8 ps.

Flat timing
-----------

The dry run timed each level alone. The ECO configuration of both levels
(``make views-top-eco``, the top on the slice's ECO views) was then timed
flat with ``make check-eco-flat-timing``, the crossing load taken with the
scaled rules. Every check passed but the ports against the port engines'
600 ps trees::

    port inputs setup slack -6.6 ps, ev3_valid to u_slice3/u_queue.count[2]$_SDFF_PP0_/D
    FAIL port inputs setup slack -6.6 ps

The path is the one above, in slice 3: the LVT full adders and the slice's
hold buffers at the counter's input. The frozen layout had +20.4 ps on the
same check. The cause is the top's clock: three root delay steps left the
latest sink at 524 ps and the registers' mean about 115 ps before the
engines' trees, because the routed tree comes out about 30 ps faster than
the placement estimate that the steps were counted on. The root delay may
now bring the latest sink to 600 ps on that estimate (commit f639fb9), which
gives a fourth step.

=====================================  ===========  ===========
Flat check at SS, flow's parasitics    3 steps      4 steps
=====================================  ===========  ===========
Frozen: port inputs setup              +20.4        +52.7
Frozen: latest sink, skew              511.7, 49.8  543.1, 49.2
ECO: port inputs setup                 -6.6         +25.8
ECO: setup, hold (FF)                  +41.6, 13.5  +42.4, 13.5
=====================================  ===========  ===========

Projection
----------

At both levels the projection meets every target of the update: no banned
instance left, no router marker, setup and hold met in both modes, no slew
or capacitance miss, SLVT under 32%, and no other cell resized, replaced or
moved, well within the planning figure of 3%. The slice keeps 33.0 ps of
setup of the 67.7 ps it had on the scaled extraction.

Not checked in this run: sign-off of either result (DRC, LVS, antenna, IR
drop and its timing). The flat timing above was run after it.
