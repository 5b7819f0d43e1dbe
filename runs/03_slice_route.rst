Slice clock tree and routing
============================

Commit a9e0ad0, ``make route-slice final-slice views-slice``, then
``signoff run signoff/cce_slice.toml`` (every check, the bench not yet named).

The first detailed route stopped because no pin of two SRAMs could be
reached::

    [ERROR DRT-0073] No access point for u_state_memory.g_bank\[1\].u_high.u_macro/rdata_out[0]
    (fakeregfile_128x64). 420 pins have none ... 420 pins of blocks lie on no track of their layer

The two SRAMs of bank 1's upper half sat at y = 58.440 um, which put their M4
pins half a track pitch off the M4 tracks. The floorplan now reads the M4
track grid and moves each SRAM to the nearest height that puts its pins on
tracks. The route then finished with no marker.

The tree builder's buffer flavour was chosen from the tree estimate at the
slow corner:

=======  =================  ======
Buffers  Insertion          Skew
=======  =================  ======
RVT      258.7 to 274.4 ps  15.7 ps
LVT      231.5 to 247.4 ps  15.9 ps
SLVT     172.6 to 196.6 ps  24.0 ps
=======  =================  ======

RVT misses the slice's 250 ps share of the insertion budget, and SLVT gave
less setup and hold margin (+82.4 and +9.1 ps) with more skew, so the tree is
LVT. The twelve SRAM clock pins hang on the register tree, 3 to 11 ps ahead
of the flops' mean arrival.

=============================  ======  =====  ======  =========  ===  ============
Stage                          WNS ps  TNS    Hold    Overflow   DRC  Cell area
=============================  ======  =====  ======  =========  ===  ============
Placed, ideal clocks           +38.1   0      +7.2    none       n/a  7,147 um2
After tree, before repair      +24.1   0      -45.6   none       n/a  n/a
After tree repair              +101.5  0      +12.8   none       n/a  7,452 um2
Global route, after repair     +67.6   0      +15.0   none       n/a  n/a
Routed, extracted              +84.1   0      +10.9   none       0    7,469 um2
=============================  ======  =====  ======  =========  ===  ============

Hold repair after the tree added 2,766 buffers, most of them on scan links.
Global routing leaves 24 gcell edges over the adjusted capacity (none over
the real capacity) between the two ring SRAMs, where the ring write nets
cross the picker.

Sign-off on the routed slice::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[103]
    figures: ... setup_slack_ns=0.099358 hold_slack_ns=0.010799

Insertion delay is 219 ps and skew 18.9 ps. The unread input is the
reserved profile bit, now listed with its reason. The function checks, power
and IR drop did not run, because the slice's bench was not yet named. DRC ran
on 39 of the die's 192 windows, as the command does on a die of this size.
