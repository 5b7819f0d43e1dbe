Derivative: first synthesis, floorplan and placement
=====================================================

The 512-connection derivative was synthesized from release 1.1's RTL on the
late kit update's kit (``make synth-slice-512 synth-top-512``, commit
c6ae041) and laid out with the released stage scripts and its own settings.

Synthesis
---------

=====================  ========  ===============  ==========  ======================
Level                  Planned   First synthesis  Difference  Worst slack, ideal
=====================  ========  ===============  ==========  ======================
``cce_slice_512``      72,000    72,269           +0.4%       -192.5 ps
``cce_top_512`` alone  18,000    16,663           -7.4%       -84.8 ps
=====================  ========  ===============  ==========  ======================

Both counts are within 15% of the plan, so the plan stands. The slice's cell
area is 12,642 um2; no banned master is in either netlist, because synthesis
bars them.

Floorplan and placement
-----------------------

The floorplan script sized the slice from the synthesized netlist::

    Cells with scan 10835.9 um2, SRAMs 2809.0 um2, core 138.94 x 187.65 um (695 rows of 2573 sites)
    Spare cells: 45 groups of 17 gates, 765 gates and 45 tie cells, 20.0 um apart

The top, from the slice's abstract::

    Slice 141.102 x 189.810 um, channels 11.826 um across and 11.880 um high
    West region 30.240 um, edge strips 7.020 um, core 630.126 x 405.540 um, die 634.446 x 409.860 um
    Spare cells: 60 groups of 17 gates, 1020 gates and 60 tie cells, 20.0 um apart

The placed slice passed the floorplan and scan check (``make check-slice-512``):
utilization 54.6% against 54% within a point, every pin on its edge, the ten
SRAMs in their columns and orientations, and four chains of 3,242 to 3,243
flops, balanced within one flop.

=========================================  ====================  ====================
Placed timing, slow corner, ideal clocks   ``cce_slice_512``     ``cce_top_512``
=========================================  ====================  ====================
Worst setup slack                          -5.7 ps               +114.2 ps
Cells, RVT / LVT / SLVT                    79.5 / 16.8 / 3.6%    81.8 / 12.2 / 6.0%
=========================================  ====================  ====================

The slice's worst path runs from the W stage's connection to the picker's
pending count of connection 293 (``u_picker.pending[1760]``, bit 2), through the
decode of a 9-bit connection to 512 entries; it is within 5% of the period
(62.5 ps), so the RTL was left as it is. The state read address to the eight
state SRAMs is not among the worst 30 paths.

First route of the slice
------------------------

The first route of the slice stopped with 7 router markers, all on one net::

    violation type: Lef58SpacingEndOfLine
        srcs: net:VSS net:net6010
        bbox = (9.3920, 29.2880) - (9.3970, 29.3760) on Layer M4
    Router markers left: 7

``net6010`` drives ``waddr_in[2]`` of the four state SRAMs of the west
column. In a diagnostic copy of the routing step that wrote the layout in spite
of the markers, the router had run the net up the column on M5 over the
SRAMs' edge (x 9.420 um) and dropped a via onto each pin. The pin is a 24 nm
square on M4 at the macro's edge, and a supply bar of the macro lies on M4 at
the same height 24 nm away, so the via's M4 enclosure broke the bar's spacing.
In release 1.x the same pin was reached by an M4 stub from outside the column.

A wider halo (2.16 um in place of 1.08 um, not kept) still left 5 markers of
the same kind. An M5 obstruction over each SRAM, added after the power grid
because the grid builder leaves obstructed areas bare, keeps signal vias off
the pins; the router then leaves every pin sideways on M4, and the slice
routed with no marker.

==========================  ============  ==========  ================
Slice route                 Markers       Kept        Setup, flow
==========================  ============  ==========  ================
First route                 7             no          n/a
Halo 2.16 um                5             no          n/a
M5 obstruction over SRAMs   0             yes         +71.4 ps
==========================  ============  ==========  ================

Not checked at this stage: hold (repaired after the clock tree), and any
timing with extracted wires.
