Release 1.1: the sample stride fix as a functional ECO
======================================================

The fix of finding D1 (Sandfly-CCE specification, section Ring entry) changes
the stamp and probe decisions of stage D in ``cce_slice``. It was made on the
routed databases of the late kit update's ECO, release 1.0's shipping layouts,
slice first, with the flow of ``eco/functional.mk``::

    make final-slice-eco2 views-slice-eco2 final-top-eco2 equiv-slice-eco2

Slice
-----

The new RTL was synthesized whole with the settings of release 1.0 and the
late kit update's banned masters barred (44,540 cells). The patch script
simulated the new netlist and the kit update's routed netlist on 2,048 random
values of their registers, SRAM outputs and inputs. Only one endpoint differed
on those values, because the probe decision needs a sequence among the last
512 x 2^k granted, which random values never give. The four loads of the two
decisions are therefore named in ``eco/sample_stride.endpoints``, and the
script treated each as changed once the solver had shown it to differ:

============================================  ==============================
Endpoint                                      Old net, new net
============================================  ==============================
``stage_stamp[0]$_DFF_P_/D``                  ``_44852_``, patch
``stage_probe[0]$_DFF_P_/D``                  ``_09924_``, patch
``u_ring.g_sram[0].u_sram.u_macro/ren_in``    ``_10154_``, patch
``u_ring.g_sram[1].u_sram.u_macro/ren_in``    ``_10268_``, patch
============================================  ==============================

Walking back from these, the script kept every net of the new netlist for
which the routed netlist has a net proved equal by the solver (94 nets, the
sequence's queue multiplexer and the range subtractor among them), and
copied the cells in front of them. The patch is 89 cells (60 RVT, 24 LVT, 5
SLVT): the digit XOR trees, the stride select and the range check's zero
detect, which the new synthesis built another way. The 34 cells that fed only
the old decisions were removed. On the same random values the patched
netlist then agreed with the new netlist at all 10,102 endpoints.

The layout step placed each new cell at the mean of the pins it connects,
legalized the new cells with every other cell locked, and routed only the
nets that gained or lost a pin. On that routed extraction the slice missed
setup by 117.9 ps, because the new cells still had the sizes that synthesis
gave them for wires it could not see. One repair round then ran with every
other cell and every other net held: it resized 23 of the new cells and
added none, their nets were routed again, and the router left no marker::

    changed endpoints 4
    cells added 89 (patch 89, repair 0), removed 34
    other cells 51011, touched 0: resized 0 moved 0
    change share 0.24% of the logic cells
    repair round after routing run, router markers 0
    func setup_ss before 33.0 inserted -117.9 after 8.7
    func hold_ff before 13.5 inserted 13.4 after 13.3
    floorplan, pins, macros unchanged
    clock nets unchanged

The new cells lie between x = 68 and 92 um and y = 97 and 141 um, beside the
event queue at the port edge. The flow's worst path after the ECO runs from
the queue's read pointer through the head multiplexer and the digit XOR of
the new rule into the ring SRAMs' read enable::

    81.2  903.1 v eco_stride_12/SN (FAx1_ASAP7_75t_L)
    52.1  955.2 ^ eco_stride_11/Y (XOR2x2_ASAP7_75t_L)
    64.1 1098.6 ^ eco_stride_7/Y (AO332x2_ASAP7_75t_L)
    31.8 1196.2 ^ eco_stride_3/Y (AND5x2_ASAP7_75t_SL)
    53.7 1256.7 v eco_stride_1/Y (OR5x2_ASAP7_75t_SL)
    34.8 1335.7 ^ eco_stride_86/Y (AND2x6_ASAP7_75t_SL)
    18.0 1353.7 ^ u_ring.g_sram[0].u_sram.u_macro/ren_in (fakeregfile_128x64)

Sign-off times the SRAM pins with their typical-only view and a 10% derate,
and finds the slice's worst path elsewhere: +35.0 ps of setup and +12.9 ps
of hold in the recorded run of ``cce_slice_eco2`` (run 28), against +33.6 and
+13.1 ps for the late kit update (run 20).

Top
---

The top's RTL and netlist do not change. Its routed database was timed again
with the new slice views and the update's extraction rules; nothing missed, so
no repair ran, and its DEF is the kit update's::

    func setup_ss with the new views 47.4 after 47.4
    func hold_ff with the new views 18.1 after 18.1
    cells of the start changed 0, nets routed again 0, router markers 0

Equivalence
-----------

``make equiv-slice-eco2`` proved the ECO slice equal to the new RTL in two
steps, both with exit 0 and no compare point left to random cycles: the new
synthesis against the RTL (17 s), and the routed ECO netlist against the new
synthesis with registers paired by name (40 s).

Sign-off's own equivalence check (``equiv``) compares the final netlist with
its ``files.synth`` by ABC with a conflict limit. Against the synthesis that
the patch came from it left 65 registers of the window arithmetic
(``u_arithmetic.cut``) and 8 SRAM write-data bits undecided, because that
synthesis built the multipliers and the SEC-DED encoder another way. A third
synthesis of the new RTL with the frozen synthesis's settings and its recorded
operator choices (``tools/README.rst``) builds them as the layout has them,
and is sign-off's synthesized netlist: ``equiv`` passed 6 of 6 in 33 s. All
three syntheses are proved equal to the RTL. Its ``rtl`` check is not a full
proof, as at release 1.0: 228 of 28,342 compare points, SRAM write data,
rest on 20,000 random cycles. The kit update's netlist
without the patch fails the second proof at exactly the four endpoints above,
which the self-test ``check-eco2-selftest`` keeps.

Before / after
--------------

=====================================  ====================  ====================
Figure                                 Kit update            Release 1.1
=====================================  ====================  ====================
Slice setup at SS, flow                +33.0 ps              +8.7 ps
Slice hold at FF, flow                 +13.5 ps              +13.3 ps
Slice setup at SS, sign-off            +33.6 ps (run 20)     +35.0 ps (run 28)
Slice hold at FF, sign-off             +13.1 ps (run 20)     +12.9 ps (run 28)
Slice logic cells                      51,045                51,100
Slice SLVT share                       2.8%                  2.9%
Top setup at SS, flow                  +47.5 ps              +47.5 ps
Top hold at FF, flow                   +18.1 ps              +18.1 ps
Top setup at SS, sign-off              +60.7 ps (run 21)     +60.9 ps (run 29)
Top hold at FF, sign-off               +18.0 ps (run 21)     +18.0 ps (run 29)
=====================================  ====================  ====================

What failed on the way
----------------------

Two other syntheses of the changed cone were laid in the same way, to look for
a shorter zero detect (runs 25 and 26). At the synthesis's high effort the
patch was 72 cells and the slice missed setup by 6.6 ps on the flow's
extraction, through a patch full adder that drove its load in 136 ps.
Synthesized against a period 100 ps shorter, the patch was 80 cells and left
+2.6 ps. Neither was kept. A patch taken from the synthesis built like the
frozen one was 71 cells but put a repair buffer and then a deep XOR chain on
the range check, and missed setup by 2.7 and 49.6 ps. The first repair round
ran on placement estimates before routing, with a 40 ps margin, and left +11.0
ps with 4 buffers; it now runs on the routed extraction. The first proof of
the ECO netlist straight against the RTL, with the new synthesis's hints, had
not ended after 21 minutes and was stopped; with the frozen synthesis's hints
it ended with no answer (no relation found between the registers). Both are
replaced by the two proofs above.

Sign-off of the top refused the late kit update's layout as the start of
its ``[frozen]`` table, because the top's final layout is that layout to the
byte (``frozen.start is the final layout itself``, run 29). The table now
starts from the frozen top, which the kit update started from, and keeps its
placement as well as its ports, pins, outline and clock tree; the project's
compare (``make check-eco2``) holds the top equal to the kit update's layout.
