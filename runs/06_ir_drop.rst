Static IR drop of both levels
=============================

Sign-off's ``ir`` check on the routed slice (commit a9e0ad0 layout) and on
the routed top (commit e34614a layout), each fed at its own sources: the
slice at the 405 VDD and 420 VSS sites where the top's M6 to M7 vias land on
its straps, the top at one point a bump, one VDD and one VSS bump in every
40 x 40 um. Power from the workload run: 36.84 mW a slice, 26.6 mW of it in
the six SRAMs.

=====  =====  =======  =======  =============================================
Level  Net    Drop     Limit    Worst place
=====  =====  =======  =======  =============================================
slice  VDD    0.647%   0.6%     state bank 0 SRAM, west column (5.3, 75.4)
slice  VSS    0.740%   0.6%     leaf clock buffer beside the west column
                                (11.1, 124.7)
top    VDD    2.431%   1.9%     centre of u_slice4 (88.6, 83.4)
top    VSS    2.165%   1.9%     centre of u_slice0 (88.6, 248.7)
=====  =====  =======  =======  =============================================

The SRAMs draw most of the slice's current through their M4 supply bars,
which met only the core's M5 straps, one or two of each net over a macro.
A trial layout (not kept) added M5 straps 1.08 um apart over each SRAM and
widened the slice's M6 straps from 0.288 to 0.544 um. The slice's VDD drop
fell to 0.562%, and VSS stayed at 0.736%: the leaf clock buffers in the first
row beside the west column reach the nearest VSS M5 strap through about 5 um
of the thin M1 and M2 rails (the VDD strap is 2.4 um away). Closer M5 straps
(2.7 um) are the fix for that.

Both trials changed the slice's views, and with them the top's synthesis and
placement. The top's global routing then overflowed in the central channel,
26 to 78 gcell edges short of tracks near x = 128 to 139 um, where it had
routed with no overflow before::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
    up to 126% near (139.1, 164.2) um. ... 26 gcell edges short of free tracks

The central channel has no room to spare at 11.9 um, and the slice's grid
was put back as it was. The slice's IR drop stays open with its figure, and
the grid change waits for a channel with margin (the slice's bus pins spread
along its south edge, or the configuration bus narrowed).

At the top, the worst drop sits under the slices' centres, fed through the
thin M9 straps (1.6 um wide, 20 um apart) from one point a bump. A bump is a
pad of about 16 um, which joins every M9 strap under it along its width, so
the sources are now points 4 um apart along the straps under a 16 um pad,
VDD in the west half of each 40 um tile and VSS in the east half. This
changes no layout. The next sign-off run gives its figure.
