First synthesis and the choice of CONNECTIONS
=============================================

Commit 8f0c6b0, ``make synth-slice`` at the slow corner (SS), LVT, RVT and
SLVT mixed, registers kept under their names.

=================  ============  ===========  ==========  ============
``CONNECTIONS``    Cells         Registers    Area um2    SRAMs
=================  ============  ===========  ==========  ============
128                29,604        7,209        5,530       4
256                43,698        9,130        7,891       6
=================  ============  ===========  ==========  ============

The requirements estimate 22,000 cells for a slice. Neither size comes near
it. The grant picker alone is about 26,000 cells at 256 connections (14
flip-flops and about 60 cells a connection: the field update, the two
eligibility compares and the round-robin search), the profile copy holds
1,664 flip-flops, and the forwarding history with the read word carried to
stage M holds about 1,200. None of these can be cut without cutting the
function.

``CONNECTIONS`` stays at 256. At 128 the slice would still be 35% over the
estimate, and it would hold four SRAMs instead of the six that the
requirements give (48 in the engine). The locked planned size of the slice
(44,000 cells) matches the 256 result, and the synthesized netlist is well
under its bar of 1.5 times that.

The top without slices synthesizes to about 15,700 cells against an
estimate of 12,000: the 64 counters of 32 bits (about 11,000 cells) and the
profile store (about 4,000) are most of it.
