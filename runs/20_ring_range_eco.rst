Release 1.2: the ring range fix as a functional ECO
===================================================

The fix of finding D5 (Sandfly-CCE specification, section Ring entry) changes
the stamp and probe decisions of stage D in ``cce_slice`` again. It was made
on release 1.1's routed databases (``cce_slice_eco2``, ``cce_top_eco2``),
slice first, by the method of release 1.1, with the stages of
``eco/ring_range.mk``::

    make final-slice-eco3 views-slice-eco3 final-top-eco3 equiv-slice-eco3

Release 1.1's layouts are rebuilt first from release 1.1's sources, which
make writes from ``eco/release_1_1.patch`` (RTL and bench of commit 9408180).
Their stage sums did not change: ``make handoff-eco2`` found every stage up to
date after the RTL changed.

Slice (run 52)
--------------

The new RTL was synthesized whole with release 1.0's settings and the late
kit update's banned masters barred (44,421 cells). The patch script compared
it with release 1.1's routed netlist at the four endpoints of
``eco/ring_range.endpoints``, the same loads as in release 1.1:

============================================  ==============================
Endpoint                                      Old net, new net
============================================  ==============================
``stage_probe[0]$_DFF_P_/D``                  ``eco_stride_net_0``, patch
``stage_stamp[0]$_DFF_P_/D``                  ``eco_stride_net_95``, patch
``u_ring.g_sram[0].u_sram.u_macro/ren_in``    ``eco_stride_net_96``, patch
``u_ring.g_sram[1].u_sram.u_macro/ren_in``    ``eco_stride_net_98``, patch
============================================  ==============================

Walking back from them, it kept the 63 nets that the routed netlist already
has, proved equal by the solver, and copied 47 cells (``eco_range_*``): the
digit XOR trees over the low 9 + k bits, the stride select and the decisions.
The 58 cells that fed only the old decisions, most of release 1.1's
``eco_stride_*`` cells among them, were removed. On the random values the
patched netlist then agreed with the new netlist at every endpoint.

The new cells were placed at the mean of their pins and legalized with every
other cell locked, and only the 138 nets that gained or lost a pin were routed
again. On that extraction the slice missed setup by 50.3 ps, the new cells
still having the sizes that synthesis gave them. One repair round with every
other cell and net held resized new cells only, and their 114 nets were routed
again::

    changed endpoints 4
    logic cells before 51100 after 51089
    cells added 47 (patch 47, repair 0), removed 58
    other cells 51042, touched 0: resized 0 moved 0
    change share 0.21% of the logic cells
    repair round after routing run, router markers 0
    func setup_ss before 8.7 inserted -50.3 after 14.3
    func hold_ff before 13.3 inserted 13.3 after 13.3
    floorplan, pins, macros unchanged
    clock nets unchanged

The flow's worst path after the ECO is the one of release 1.1, from the
queue's read pointer through the head multiplexer and the new digit XOR into
the ring SRAMs' read enable, now 6 ps shorter::

    44.9 1198.4 v eco_range_4/Y (OR4x1_ASAP7_75t_L)
    43.9 1242.3 v eco_range_1/Y (AO221x2_ASAP7_75t_SL)
    35.4 1277.7 ^ eco_range_0/Y (NOR3x2_ASAP7_75t_L)
    43.5 1321.2 ^ eco_range_45/Y (AND3x4_ASAP7_75t_SL)
    26.9 1348.1 ^ u_ring.g_sram[0].u_sram.u_macro/ren_in (fakeregfile_128x64)
    14.3 slack (MET)

Top (run 53)
------------

The top's RTL and netlist do not change. Release 1.1's routed top was timed
again with the new slice views and needed no repair, and its layout equals
release 1.1's byte for byte::

    func setup_ss with the new views 47.5 after 47.5
    func hold_ff with the new views 18.1 after 18.1
    cells of the start changed 0, nets routed again 0, router markers 0
    floorplan, pins, slices unchanged
    clock nets unchanged

Equivalence
-----------

The ECO netlist is proved equal to the new RTL in two proofs, as in release
1.1: both syntheses of the new RTL equal to it, and the ECO netlist equal to
the banned-barred synthesis register by register (``make equiv-slice-eco3``).

Sign-off (runs 54 and 55)
-------------------------

Both levels were signed off whole on the main checkout at commit 2d9e0ed,
each with ``--record``, which wrote their figures into ``signoff.csv``. The
top's run read the bench runs in the order that the next commit keeps, which
changes no run. ``[frozen]`` starts from release 1.1's routed slice. The top's
starts, as in release 1.1, from the frozen top, because its layout equals
release 1.1's to the byte and sign-off refuses a start equal to the final
layout::

    SIGNOFF PASS cce_slice_eco3: 30 passed; not applicable: antenna, levels, faults, record
    figures: synth_cells=43691 cell_area_um2=7534.3 power_mw=37.168 setup_slack_ns=0.034994
      hold_slack_ns=0.012934 timed_endpoints=37960
    SIGNOFF PASS cce_top_eco3: 31 passed; not applicable: antenna, faults, record
    figures: synth_cells=16598 cell_area_um2=4149.8 power_mw=302.78 setup_slack_ns=0.060871
      hold_slack_ns=0.01797 timed_endpoints=23196

The slice's bench passed its twelve runs, ``ring_edge`` among them, with 100%
of lines and branches covered. Its mutation check caught 29 of 30 and 18 of 20
control mutants: the survivors are the grant picker's reset value of
``last_connection`` and the two ring read-enable mutants of release 1.x, none
in the changed logic. The top's caught all 50. The slice's ``rtl`` check
leaves 228 of 28,342 compare points, SRAM write data, to random cycles, as
before. Its worst setup path is an event input into the queue count, not the
changed logic.

Own checks (run 56)
-------------------

``make check-eco3`` on sign-off's layouts and parasitics::

    touched 58 (0.11% against the limit of 1%), cells added 47      (slice, the 58 removed)
    touched 0 (0.00% against the limit of 1%), cells added 0        (top)
    the top's layout equals release 1.1's
    func, slow: setup WNS 34.2 ps, insertion 511.4 to 564.1 ps, skew 52.7 ps,
                port inputs setup +35.2 ps
    func, fast: hold WNS 12.9 ps, skew 34.0 ps, port outputs hold +97.9 ps
    VDD: slice 0.186% + top 1.229% = 1.415% (limit 2.5%)
    VSS: slice 0.304% + top 1.131% = 1.435% (limit 2.5%)
    scan shift through every chain of both levels, 0 mismatches
    own checks of the release 1.2 layouts: every part passed

``make check-eco3-selftest`` passed: the unpatched release 1.1 netlist fails
the proof against the new synthesis, the patch script refuses a design with no
change, the compare fails a layout with moved cells and a top that differs,
and the spacing script fails release 1.1's rule on the rewrite distance. The
self-test of release 1.1's checks had written its logs into the shared
self-test folder (its folder was set in the shell, not in make); both targets
now set it in make.

Not run
-------

``make signoff`` from a clean checkout has not been run for release 1.2, so
the clean rebuild of releases 1.0 and 1.1 with equal stage sums was shown on
the main checkout only (``make handoff-eco2``: every stage up to date after the
RTL changed). ``make signoff-release-1.1`` was not run.
