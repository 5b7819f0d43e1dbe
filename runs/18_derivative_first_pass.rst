Derivative: first full pass
===========================

Both levels of the derivative were routed to GDS with no router marker, and
each went through a whole ``signoff run``, both modes at every corner, first on
the main checkout (runs 42 and 44), then in ``make signoff`` from a clean
checkout (runs 48 and 49). The project's own checks ran on the same layouts.

Slice
-----

Run 42 (commit c6ae041) read the slice of run 37::

    SIGNOFF FAIL cce_slice_512 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record
    figures: synth_cells=72259 die_area_um2=26783 cell_area_um2=11715 wire_length_um=5.9888e+05
      power_mw=60.901 setup_slack_ns=0.073382 hold_slack_ns=0.012018 timed_endpoints=53964

Every check of the layout passed: placement, grid, routing, DRC, LVS (traced
to the cells' pins, the kit having no deck), IR drop (VDD 0.410%, VSS 0.531%
against 0.6%, at leaf clock buffers), parasitics, slack in both modes at SS,
TT and FF, clocks (port skew 4.4 ps at SS), electrical rules, equivalence and
the RTL check. The bench was still being taught 512 connections at the time,
and its run ``test=connections`` failed (``CHECK FAIL spread_setup_again``), so
coverage, mutants and the netlist simulations could not run. On the
committed bench (commit 4092ea6) CI's function checks of the slice at 512
connections pass: bench 15 of 15 runs, coverage, and mutants with two control
survivors, both in the ring SRAMs' read enables (the same kind as release
1.x's). The twelve runs take 55 s together at 512 connections, over the 40 s
that keeps the netlist and mutant runs short.

The banned-instance count then failed on this layout::

    FAIL 367 banned instances of class slvt_x1_physical in cce_slice_512
      DECAPx1_ASAP7_75t_SL: 367

The SLVT DECAPx1 has no Liberty view, so the banned list leaves it out, but
it is a drive-1 SLVT cell. Both levels now fill without it (commit 1e9eb27,
run 43), and the count is zero at both.

Top
---

Run 44 (commit 1e9eb27)::

    SIGNOFF FAIL cce_top_512 (not signed off): 28 passed; failed: levels, record
    figures: synth_cells=16604 die_area_um2=2.6003e+05 cell_area_um2=4386.3 wire_length_um=4.619e+05
      setup_slack_ns=0.14474 hold_slack_ns=0.017191 timed_endpoints=23196

``levels`` failed because no run of the slice had judged the slice's new GDS
yet, which also left the slices' power out of the top's (6.03 mW, the top's
own cells) and so out of its IR drop (VDD 0.888%, VSS 0.331% against 1.9%).
``record`` fails at both levels because ``runs/signoff.csv`` holds no row of
the derivative, which the first run that passes will write (pending).

Flat timing
-----------

Run 45 timed both levels of run 43 flat, from the flow's netlists and
extractions, with the crossing load measured with the update's scaled rules::

    func, slow: setup WNS 73.4 ps, hold WNS 40.2 ps
                insertion 485.4 to 548.4 ps, mean 532.5 ps, skew 63.0 ps
                port inputs setup +74.2 ps, outputs hold +56.3 ps
    func, fast: setup WNS 362.9 ps, hold WNS -44.1 ps (scan_out[32])
                insertion 269.4 to 377.4 ps, mean 359.5 ps, skew 108.1 ps
                port outputs hold +4.5 ps (gr3_data[30])
    FAIL skew 108.1 ps over the limit of 100 ps
    shift, slow and fast: setup WNS 3,704.8 and 4,205.4 ps, hold WNS 40.2 and -44.1 ps

At the fast corner the top's registers see the clock about 100 ps before the
slices' registers. The top's flow balances its registers' tree to the slices
on placement estimates, and the routed trunk reaches the slices about 40 ps
later than estimated (record 16), so the top's registers come out early; the
top's own scan outputs, timed against the mean arrival of both levels, then
miss hold. On the layout of commit c6ae041, built from the same settings
before the fill changed, the same check passed (skew 63.9 ps at FF, hold
+2.1 ps), which shows how little margin the balance has. The miss stands in
the pending list; the next step is to balance the registers' tree on the
routed extraction. The other parts of the project's checks passed on these
layouts: cells (slice placed at 54.5%, SLVT 4.0% and 25.7% routed), scan
shift through all seven chains, the four-state run of ``cce_top_512`` and the
banned-instance count (zero at both levels).

Clean checkout
--------------

Commit 61df371 was cloned into an empty folder beside the lock folder and
built and signed off in one command::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It rebuilt every layout, release 1.0's with the stage sums of release 1.0 (68
of 72 stage sums equal to those of the main checkout's builds; the four that
differ are the top's three GDS merges, whose inputs hold a slice's
time-stamped GDS, and one picture), and every DEF byte for byte equal to the
main checkout's, the derivative's included. Release 1.1 signed off again::

    SIGNOFF PASS cce_slice_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cce_top_eco2: 32 passed; not applicable: antenna, faults
    own checks of the release 1.1 layouts: every part passed

The derivative's slice followed, with the finished bench (run 48)::

    SIGNOFF OPEN cce_slice_512 (not signed off): 28 passed; open: record;
      not applicable: frozen, antenna, rebuilt, levels, faults
    lines 100%, branches 97.7%, mutants 30 of 30 and 18 of 20 control
    setup +73.4 ps (SS), hold +12.0 ps (FF), IR drop 0.531%, power 60.9 mW

The top followed (run 49)::

    SIGNOFF OPEN cce_top_512 (not signed off): 28 passed; open: levels, record;
      not applicable: frozen, antenna, rebuilt, faults
    setup +144.7 ps (SS), hold +17.2 ps (FF), power 493.24 mW with each slice at
      its own run's 60.9 mW, IR drop VDD 1.609% and VSS 1.686% against 1.9%

``levels`` is open because the slice's own run is open (its ``record``). The
equivalence proofs of both derivative levels passed beside the chain. The run
then went on to the derivative's own checks, on sign-off's layouts and
parasitics::

    func, slow: setup WNS 85.3 ps, hold WNS 39.6 ps, insertion mean 531.8 ps, skew 61.9 ps
    func, fast: hold WNS -44.7 ps, skew 109.0 ps
    FAIL skew 109.0 ps over the limit of 100 ps
    VDD: slice 0.410% + top 1.609% = 2.019% (limit 2.5%)
    VSS: slice 0.531% + top 1.686% = 2.217% (limit 2.5%)
    cells, scan shift, four-state run, banned instances: every part passed
    own checks of the 512-connection derivative: a part failed

The flat check's miss is the one above, on sign-off's parasitics, and stands
in the pending list with these figures. The self-test of the derivative's
checks passed. The whole run took 3 h 6 min (11,170 s) and ended::

    make signoff: a part failed

the derivative's flat check being the only part that failed.

Release 1.1's sign-off took 1 h 25 min of the run at ``SIGNOFF_JOBS=12``, and
the two derivative runs another 1 h 35 min, with a CI run beside them for the
first 72 minutes.
