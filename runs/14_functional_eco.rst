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
legalized the new cells with every other cell locked, and repaired with every
other cell and net held, which added 4 buffers. Only the 209 nets that gained
or lost a pin were routed again, and the router left no marker::

    changed endpoints 4
    cells added 93 (patch 89, repair 4), removed 34
    other cells 51011, touched 0: resized 0 moved 0
    change share 0.25% of the logic cells
    nets routed again 209, router markers 0
    func setup_ss before 33.0 after 11.0
    func hold_ff before 13.5 after 13.4
    floorplan, pins, macros unchanged
    clock nets unchanged

The new cells lie between x = 68 and 92 um and y = 97 and 141 um, beside the
event queue at the port edge. The flow's worst path after the ECO is the
range check into the ring SRAMs' read enable, which the new zero detect makes
one gate deeper (eight gates after the subtractor's last full adder, where
the old logic had seven)::

    25.9 1099.3 v _45231_/SN (FAx1_ASAP7_75t_L)
    40.8 1140.1 v eco_stride_31/Y (AO221x2_ASAP7_75t_SL)
    33.5 1189.1 ^ eco_stride_3/Y (AND5x2_ASAP7_75t_SL)
    54.3 1250.5 v eco_stride_1/Y (OR5x2_ASAP7_75t_SL)
    26.6 1295.1 ^ eco_stride_87/Y (AND2x4_ASAP7_75t_SL)

Sign-off times the SRAM pins with their typical-only view and a 10% derate,
and finds the slice's worst path elsewhere (run 26).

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
synthesis with registers paired by name (40 s). The kit update's netlist
without the patch fails the second proof at exactly the four endpoints above,
which the self-test ``check-eco2-selftest`` keeps.

Before / after
--------------

=====================================  ====================  ====================
Figure                                 Kit update (run 20)   Release 1.1
=====================================  ====================  ====================
Slice setup at SS, flow                +33.0 ps              +11.0 ps
Slice hold at FF, flow                 +13.5 ps              +13.4 ps
Slice logic cells                      51,045                51,104
Slice SLVT share                       2.8%                  2.9%
Top setup at SS, flow                  +47.4 ps              +47.4 ps
Top hold at FF, flow                   +18.1 ps              +18.1 ps
=====================================  ====================  ====================

What failed on the way
----------------------

Two other syntheses of the changed cone were laid in the same way, to look
for a shorter zero detect. With ``-effort high`` the patch was 72 cells and the
slice missed setup by 6.6 ps on the flow's extraction, through a patch full
adder that drove its load in 136 ps. Synthesized against a period 100 ps
shorter, the patch was 80 cells and left +2.6 ps. Neither was kept. The
first proof of the ECO netlist straight against the RTL, with the new
synthesis's hints, had not ended after 21 minutes and was stopped; with the
frozen synthesis's hints it ended with no answer (no relation found between
the registers). Both are replaced by the two proofs above.

Not run here: a whole sign-off of either level (runs 26 and 27 are the
recorded ones).
