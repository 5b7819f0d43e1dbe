Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second reading of the
plan found six more cases (S1 to S6). Every finding that held is below, with
the fix that the specification now carries and the test or run that covers
it. Runs are the testbench's plusargs runs (Sandfly-CCE verification, Runs); layout runs
are recorded in runs/.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A lone connection with window 100 had one grant outstanding at a time:
       the next grant left 11 cycles after the last, 72.7 M grants/s, and
       connections under window were skipped.
     - Per-connection pending count and headroom in flip-flops, eligible
       while pending is below headroom.
     - ``test=review``: one connection alone granted every cycle with
       ``gr_ready`` high, pending never past headroom.
   * - R2
     - Connections with nothing queued were granted, blocking the port or
       losing the grant.
     - Backlog and idle events; idle returns unused grants.
     - ``test=review``: grants only to backlogged connections, pending back
       to zero after idle events.
   * - R3
     - With two tag bits the slot of s + 2048 matched s, and a 6 us round trip
       read as 0.76 us.
     - Ring entry holds the connection and a 23-bit stamp; a sample only when
       the sequence is among the last 512 x 2^k granted.
     - ``test=review``: more than 512 packets outstanding, no sample from an
       overwritten entry, counted.
   * - R4
     - A 20-bit last-cut time refused needed cuts for up to 655 us after a
       quiet spell.
     - Cut-pending bit, cleared one round trip after the cut or at zero in
       flight; 23-bit times.
     - ``test=review``: cut, quiet interval past half the time base's range
       (time base loaded), then the first above-target sample cuts.
   * - R5
     - With 8 fraction bits the increase truncated to zero above 256 packets.
     - 16 fraction bits, 28-bit window.
     - ``test=review``: a window of 1,000 packets grows by the model's amount.
   * - R6
     - Two or three multiplies in series in one stage, 1.4 to 2.0 ns against
       about 1.08 ns.
     - Stage P3; one multiply per stage in series.
     - Placed timing of the slice at the slow corner (runs/).
   * - R7
     - A registered ``gr_ready`` let a grant be taken twice.
     - ``gr_ready`` pops the output queue directly; ``scan_en`` unregistered.
     - ``test=review``: ``gr_ready`` toggling every cycle, every sequence
       granted exactly once.
   * - R8
     - Configuration slots kept the queue from draining and pushed an
       acknowledgment to 13 cycles.
     - A command holds ``ev_ready`` low, drains the queue and the pipeline,
       and is followed by seven empty slots; the queue ahead of an
       acknowledgment never exceeds one entry.
     - ``test=config``: 12-cycle assertion with commands during full-rate
       traffic; setup followed at once by an event on that connection.
   * - R9
     - Ports accepted transfers while the slice's pipelined reset was active.
     - Every handshake output is gated by the slice's reset register, which
       the top's reset register and the slice's own set at once when the
       reset is asserted.
     - ``test=resets``: each reset alone in mid-traffic, no handshake at any
       ``clk`` edge while ``rst_n`` is low, from the first, with ``rst_n``
       falling at several phases of the cycle, an access in the first cycle
       after. ``command_after_reset``
       there and ``reset_sweep_first_access`` in ``test=reset_sweep`` accept
       ``apb_slverr`` only on an access whose setup phase falls at one of the
       first five ``apb_clk`` edges after ``rst_n`` rises, fail on any other,
       and require the first access after those edges to complete normally.
   * - R10
     - Acknowledgments after a re-setup drove the in-flight count to 4,086.
     - Teardown moves to closing; setup refused until in flight and pending
       are zero.
     - ``test=review``: teardown with packets in flight, setup refused, then
       accepted.
   * - R11
     - A floor of 0.5 packet starved the connection; a sum near the ceiling
       wrapped.
     - Headroom from the window rounded up; profiles with a floor below 1.0
       refused; the sum saturates before the clamp.
     - ``test=review``: extremes of floor and ceiling against the model.
   * - R12
     - Concentrated SRAM current put the top's drop near 3%, and the M6 run
       from the top's vias to a column was counted at neither level.
     - 0.6% slice, 1.9% top; M8 and M9 densest over the SRAM columns; the
       slice's drop measured from the top's via sites.
     - Sign-off IR drop at both levels with these sources (run table, runs
       11 and 14): slice 0.19% VDD and 0.30% VSS, top 1.23% and 1.13% with
       every slice's current, sum 1.41% and 1.43% (own check).
   * - R13
     - A path with an SLVT drive-1 flop and two AOI22 cells loses 52 to 71 ps
       after the kit update.
     - The frozen design closes with 50 ps of setup margin; the ECO is dry-run
       before freeze.
     - Runs 15 and 16 of the run table (dry run of the late kit update's
       ECO): slice setup +67.7 to +33.0 ps and top +72.7 to +72.6 ps on the
       scaled extraction, no other cell touched. Flat timing of the ECO then
       missed the port input budget by 6.6 ps, which a fourth root delay step
       of the top's clock cured (+25.8 ps).

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R14
     - The picker's first stage used a pointer one grant out of date.
     - Stage 1 registers eligibility; stage 2 picks with the current pointer.
     - ``test=review``: round-robin order with several connections in one
       group.
   * - R15
     - A profile written in pieces was briefly used with a new floor above an
       old ceiling.
     - Staging registers and a whole-profile broadcast.
     - ``test=config``: profile rewrite during traffic.
   * - R16
     - Round trips over 1.31 ms aliased with 20-bit stamps.
     - 23-bit stamps, 10.5 ms.
     - ``test=review``: a long round trip on a quiet port.
   * - R17
     - Floorplan numbers missed 54% and were fixed for 256 connections.
     - Core derived from the first synthesis and from ``CONNECTIONS``.
     - The floorplan check after placement (runs/).
   * - R18
     - The SRAM has one typical view and a 50 ps hold; 96 SRAM clock pins.
     - Hold buffers and clock pins budgeted; SRAM figures marked as
       estimates.
     - Hold at the fast corner after routing: +11.8 ps slice, +17.6 ps top
       (sign-off, runs 11 and 14).
   * - R19
     - A fixed 600 ps external clock broke output hold at the fast corner.
     - The port engines' virtual clock takes their tree delay at each corner.
     - The flat-timing port check at both corners (runs, port engines
       record): it found the gap, and passes since the root delay; on the
       layouts of run 14 with 30.3 ps of input setup at SS and 71.0 ps of
       output hold at FF.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - 256 connections with a window of 4 keep 1,024 packets outstanding; every
       acknowledgment is older than the last 512 grants, so no sample is ever
       taken and no window is cut.
     - A per-port sample stride of 2^k (k up to 3): one sequence in each group
       of 2^k is stamped (chosen as in D1 in release 1.1 and as in D5 since
       release 1.2), and the ring
       covers 512 x 2^k outstanding packets. Acknowledgments without a sample are counted, so software can
       see that the stride is too small.
     - ``test=cases``: 1,024 outstanding, no samples at stride 1, samples and
       cuts at stride 2.
   * - S2
     - A connection granted in cycle t is still eligible in the stage-1 vector
       of t, is granted again in t + 1, and its 4-bit pending count wraps.
     - Stage 1 registers a second bit, pending + 1 below headroom, used for
       the connection granted in the previous cycle.
     - ``test=cases``: one connection with headroom 1 gets one grant; pending
       never wraps.
   * - S3
     - Backlog and idle events take slots that line-rate sends and
       acknowledgments need (781 M of 800 M slots).
     - Sends and acknowledgments carry a backlog update in bits 21 and 20.
     - ``test=cases``: updates in sends and acknowledgments switch eligibility.
   * - S4
     - A connection closed by an uncorrectable error, or whose peer failed,
       never reaches zero in flight and pending, and setup is refused forever.
     - Release command: writes the connection free and clears its picker
       fields.
     - ``test=cases``: release of a connection closed by an error with a grant
       pending.
   * - S5
     - A 4-bit pending count holds one connection to 15 / (11 + L) grants a
       cycle, below line rate for a scheduler latency L over 19 cycles.
     - 6-bit pending and headroom: line rate up to 118 cycles from grant to
       send report.
     - ``test=cases``: sends reported 40 cycles after the grant, one
       connection at line rate.
   * - S6
     - A ceiling of 4095.99998 packets lets the 12-bit in-flight count wrap
       from 4,095 to 0.
     - Ceilings and initial windows above 4095.0 refused.
     - ``test=cases``: such a profile and such a setup refused.

Release 1.1
-----------

The plan of the 512-connection derivative was reviewed after release 1.0 in
the same way, from the requirements, the plan, the locked limits and the
released design's figures. One finding is a fault of release 1.0 itself and
is fixed by release 1.1. The derivative's other findings are in section
512-connection derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D1
     - Under stride 2^k only sequences with k zero low bits were sampled. With
       N connections granted in turn and N a multiple of 2^k, each connection
       keeps one low digit, so those whose digit is not zero never get a
       sample and their windows neither grow nor cut. Stride 2 with 64
       backlogged connections of equal window: 32 never sampled.
     - The sampled sequence of each group of 2^k is the one whose k-bit
       digits XOR to zero, the same on send and acknowledgment, with no new
       state (Sandfly-CCE specification, section Ring entry). Made as a
       functional ECO on the late kit update's layouts. Release 1.2 takes
       the XOR over the low 9 + k bits only (D5).
     - ``test=stride``, which fails on release 1.0's RTL (run 24); the ECO's
       equivalence proof and sign-off of ``cce_slice_eco2`` and
       ``cce_top_eco2``.
   * - D4
     - ``signoff lock`` fails while the project lacks equal copies of the
       derivative's two limits files.
     - The whole lock is copied, the derivative's limits included.
     - ``signoff lock`` in CI.

Release 1.2
-----------

Release 1.1's sampling rule lets an acknowledgment pass the range check after
its ring slot was rewritten. The fault came to light while the derivative's
stride run was written. It was reviewed from the specification's section Ring
entry, the stage-D logic and the bench, and each candidate fix was checked by
enumeration. D5 is serious and is fixed by release 1.2. D5a and D5b are faults
of the first candidate fix, which was not adopted, and D5c is a gap of the
bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D5
     - The sampled sequences of groups g and g + 512 share a slot, but their
       low digits differ, so they lie up to 2^k - 1 closer than 512 x 2^k
       (down to 1,023, 2,045 and 4,089 at strides 2, 4 and 8) in a third of
       the groups
       at stride 2 and nearly half at strides 4 and 8. At stride 2, sequences
       3 and 1,026 share slot 1. With 1,026 the last grant, an acknowledgment
       of 3 has age 1,023, passes the range check and reads the entry of
       1,026, and so do 8,387,591 and 6 across the wrap. When the same
       connection sent the later packet, the round trip reads short, the
       window grows on a false low delay and the sample clears the pending
       cut. Only a port near the top of its stride's coverage is exposed
       (1,024 outstanding at stride 2, 2,046 to 2,048 at stride 4, 4,090 to
       4,096 at stride 8). Stride 1 is not affected.
     - A sequence is sampled when the k-bit digits of its low 9 + k bits XOR
       to zero. The sampled place of a group then depends on its slot bits
       alone, each slot is rewritten exactly 512 x 2^k sequences later, also
       across the wrap, and the range check, unchanged, is exact
       (Sandfly-CCE specification, section Ring entry).
     - ``test=ring_edge``, which fails on release 1.1's RTL (runs/, record
       19, Ring range fault). The rewrite distance of every slot under each
       release's rule in ``make sample-spacing``, which fails when it judges
       release 1.1's rule.
   * - D5a
     - The first candidate fix, a group compare in the range check that
       samples only while group g + 512 has not begun, drops a group's
       sequences by their place in the group. At the top of the range only
       the first place passes, so when the number of connections in turn is
       a multiple of 2^k the connections at the other places starve again.
       512 windows of 4 at stride 4, every acknowledgment at age 2,047,
       leave 384 of 512 connections without a sample.
     - Not adopted.
     - The top-of-range share case of ``test=ring_edge``, which release 1.2
       must pass.
   * - D5b
     - The same group compare accepts a sampled sequence that was never
       granted. At stride 8 with 4,112 the last grant, an acknowledgment of
       4,115 reads the entry of sequence 18.
     - Not adopted. Release 1.2 keeps the range check of release 1.1.
     - The cases of ``test=ring_edge`` with ages just under and past
       512 x 2^k.
   * - D5c
     - The bench could not show D5. Its model keeps a ring under the same
       rule as the RTL, the runs leave grants owed so that ages stay near
       1,013 and 2,041, and the window increase does not depend on the round
       trip.
     - A directed run with ages set exactly and a target delay below every
       true round trip, so that a false short sample skips a cut or clears
       the pending cut. Its scoreboard judges every sample by its own record
       of that sequence's send time.
     - ``test=ring_edge`` (Sandfly-CCE verification, section Ring range).

Release 1.4
-----------

The range argument of release 1.2 assumed that a send is reported before its
port makes 512 x 2^k more grants, which no document bounds, and the ports'
reset gating sat two registers behind ``rst_n``. Both came to light in a
reading of the ring and reset logic against the specification. D13 is
serious. Records are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D13
     - A send whose sequence ``s`` has already left the last 512 x 2^k
       granted still writes slot ``(s >> k) mod 512``, which then belongs to
       ``s`` + 512 x 2^k. When the same connection sent late, the newer
       packet's acknowledgment reads the late stamp and a short round trip,
       so the window grows instead of being cut and a pending cut is cleared.
       When another connection sent late, the newer packet gets no sample. A
       scheduler meets it by holding one grant while more than 512 x 2^k
       later grants of its port are made (1.3 us at stride 1 and line rate).
     - A send writes its entry only while its sequence is in range, the
       acknowledgment's condition (Sandfly-CCE specification, section Ring
       entry). The late packet's own acknowledgment is then out of range too.
     - ``ring_late_send`` in ``test=ring_edge``, at every stride with the
       connection itself and another as the late sender, which fails on
       release 1.3's RTL (record 25).
   * - D14
     - R9's gating used the slice's reset register, which sat behind the
       top's register, both plain flip-flops. At the first two ``clk`` edges
       with ``rst_n`` low every port still handed over events and grants
       that the reset then lost, and after power-up ``gr_valid`` was random
       at those edges. The bench's reset check began at the third edge.
     - Both registers are asserted asynchronously with the reset, their
       release unchanged.
     - ``reset_ports`` from the first edge with ``rst_n`` low, in
       ``test=resets`` at four phases of the cycle with grants queued, and
       from power-up in ``test=reset_sweep`` (record 25).
   * - D15
     - The first-access checks after a core reset accepted ``apb_slverr`` at
       any time and repeated the access, so they could not fail on the
       window in which the access port refuses accesses.
     - The window is specified (first five ``apb_clk`` edges after ``rst_n``
       rises) and the checks hold to it.
     - ``command_after_reset`` and ``reset_sweep_first_access``, which fail
       on a copy of the access port with a 64-cycle hold (record 25).

512-connection derivative
-------------------------

These findings of the same reading concern the derivative alone and are
fixed in its design. Records are those of runs/. D2 and D3 are serious:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D2
     - The ring keeps 512 entries. With 512 connections a window of one
       packet each already fills stride 1, and at four packets each (2,048
       outstanding) stride 1 gives no sample at all.
     - A table of outstanding packets to stride, set by software
       (Sandfly-CCE specification, section Sample stride at 512
       connections), not a larger ring. Stride 8 covers 4,096 packets.
       Beyond that, acknowledgments of overwritten entries give no sample
       and are counted, as in release 1.x.
     - The 512-connection stride run: 2,048 outstanding at stride 4, and
       all 512 connections get samples.
   * - D3
     - The outlines grow to 141.1 x 189.8 um for the slice and 634.4 x
       409.9 um for the top. With the LVT clock buffers of release 1.0 the
       slice tree reached 219 to 281 ps at the first placement (SS,
       placement estimates), past its 250 ps.
     - SLVT clock buffers above drive 1 in the slice tree (182 to 230 ps),
       and a split derived at the first placement. Routed, the top's trunk
       wove among the buses in the central channel (insertion 624 ps, skew
       86 ps), so it runs on M6 and M7 alone with one root delay buffer in
       place of two: 315 ps to the slice clock pins before the root delay,
       240 ps in the slice, latest sink 591 ps routed.
     - The flat clock trial of both levels at placement (record 16): 519.9
       to 541.8 ps and 21.9 ps of skew at SS, 298.5 to 353.7 ps and 55.2 ps
       at FF, over all 108,697 sinks. The routed figures are those of the
       first full pass (record 18); skew at FF is still over its limit
       there, and stands in the pending list.

The other findings are minor:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - D6
     - Ten SRAMs a slice make 80, with 160 SRAM clock pins on the
       typical-only view of the SRAM, against 96 in R18.
     - SRAM clock pins budgeted as sinks of the slice tree, as in R18.
     - The flat clock trial, 20 of them among the 13,001 sinks of each slice
       (record 16), and the flat timing check.
   * - D7
     - The cases that release 1.x drops or refuses as out of range
       (connections 256, 300 and 511) are valid at 512, and the range
       checks of the bench would fail on a correct derivative.
     - Bench and model take ``CONNECTIONS`` from a define. At 512 the bench
       uses those connections as valid ones, and connection 511 is set up,
       carries traffic and is torn down.
     - All runs at 512 (Sandfly-CCE verification, section Runs at 512).
   * - D8
     - The derivative is built on the updated kit from its first synthesis
       and has no kit ECO. The compare of release 1.x, which finds banned
       cells after the ECO, has no ECO to check.
     - The update's rules in every stage and in the sign-off corners, which
       extract with the scaled rules, and a project check that counts banned
       instances.
     - The banned-instance count at both levels, zero expected.
   * - D9
     - The state SRAMs' read address, driven in stage D, loads eight SRAMs,
       four in each column, instead of four.
     - None in the RTL. The path is timed at placement and watched in the
       full pass.
     - Placed setup of the slice -5.7 ps at SS, within 5% of the period
       (record 17), and the first full pass (record 18).
   * - D10
     - The picker fields change 8 or 9 cycles after an acknowledgment is
       accepted, and a grant follows three cycles later. A register added
       for the wider picker would break the 12-cycle bound.
     - 32 groups of 16 in the same two stages, no register added.
     - The 12-cycle assertion of the bench at 512, also on connection 511
       in the last group of the picker (``test=config``).
   * - D11
     - The number of scan chains is that of release 1.0, four a slice, and
       each slice chain grows to about 3,243 flip-flops.
     - Chains balanced within one flip-flop.
     - Chains of 3,242 to 3,243 flip-flops at placement (record 17), and the
       scan shift check.
   * - D12
     - CI adds both levels of the derivative to the checks of release 1.1,
       and its time grows with them.
     - CI runs the function checks of both levels, the placement of the
       slice with its floorplan check and equivalence, and early sign-off.
       Layout to GDS, full sign-off and the project checks run in ``make
       signoff``.
     - The measured time of CI, given in the README.
