Release 1.2: the ring range fault, shown before the fix
=======================================================

Finding D5 of the design review says that under a sample stride of 2^k release
1.1's rule lets a ring slot be written again inside the range that the range
check accepts. The sampled sequence of group g takes its place in the group
from all of g's digits, so the sampled sequences of groups g and g + 512, which
share a slot, can lie up to 2^k - 1 closer than 512 x 2^k. An acknowledgment of
the older one can then pass the range check and read the newer one's entry,
and if one connection sent both, its round trip reads short.

The bench run on release 1.1's RTL (run 50)
-------------------------------------------

None of the existing runs can see the fault. The model keeps a ring under the
same rule and agrees with the RTL, the runs leave grants owed when an
acknowledgment reaches stage D (ages stay near 1,013 and 2,041), and a wrong
round trip seldom shows at the ports. The directed run ``test=ring_edge``
(Sandfly-CCE verification, Runs) was therefore written from the specification
with a scoreboard of its own. It keeps the stage D cycle of every send that the
bench's scheduler reported, sets each acknowledgment's age exactly (every grant
sent at once, each acknowledgment waiting for the grant that it frees), and
judges each acknowledgment by the round trip of that very sequence: whether it
must give a sample, a cut, or an increase, which the grants that follow, the
cut counter and the window query then show. Profiles with a gain of 0 and a
target of 256 x 2^k cycles make a false short sample visible at once as an
extra grant.

It was run first on release 1.1's ``cce_slice.sv`` (unchanged since commit
85e20b1), with release 1.1's model and the new bench, at 256 connections::

    CHECK FAIL ring_edge: stride 2, 1 connection, age 1023: sequence 3 of connection 32 at age 1023:
      2 grants after the acknowledgment, expected 1, so the window grew on a round trip of at most
      512 cycles instead of its own 1462 (slot 1 last written by sequence 1026 of connection 32, 73 cycles before)
    CHECK FAIL ring_edge: stride 4, 1 connection, age 2045: sequence 3075 of connection 60 at age 2045:
      expected a cut for its own round trip of 2297 cycles above the target 1024, seen none, so the sample
      read at most 1024 cycles (slot 256 last written by sequence 5120 of connection 60, 15 cycles before)
    CHECK FAIL ring_edge: stride 8, 1 connection, age 4094: sequence 6174 of connection 132 at age 4094:
      expected no cut for its own round trip of 6003 cycles, 1118 cycles after the cut at sequence 6149,
      seen a cut, so the sample of sequence 6167 cleared the cut pending with a shorter round trip
    CHECK FAIL ring_edge: stride 4, 256 connections in turn, age 2047: 128 connections cut, so 128 took
      a sample, expected 256 of 256
    BENCH FAIL

The first line is the case of the finding: sequences 3 and 1,026 share slot 1,
and the acknowledgment of 3 at age 1,023 read the stamp of 1,026. The run
reported 140 failures, every one from its own check ``ring_edge``, in every
case at strides 2, 4 and 8 with the age at or under the bound. The cases at
stride 1 (age 511 and 512) and those just past the bound (ages 1,024, 2,048
and 4,096) passed, as they must. The last line is the share case at the top of
the range, which the group compare of finding D5a would fail too.

Run 51 repeats the spacing script with the new rule beside the old ones
(``runs/sample_spacing.txt``). Under release 1.1's rule a slot is written again
after 1,023 to 1,025, 2,045 to 2,051 and 4,089 to 4,103 sequences, early for
33.3%, 46.7% and 49.2% of the groups at strides 2, 4 and 8. Under release 1.2's
rule every slot is written again exactly 1,024, 2,048 and 4,096 sequences
later.

What the run does not reach
---------------------------

* The counter wrap (8,387,591 and 6): it takes 2^23 grants, and the counter
  cannot be loaded.
* Release 1.1's rewrite distances of 4,090 to 4,092 and 4,094 first occur at
  sequences 12,334 to 61,446, past the run's end. Distance 4,093 is checked
  only at age 4,094.
* A false sample taken while the window is at its ceiling, or whose false
  round trip is above the target, shows only through a later cut.
* The share case counts samples and cuts over all connections, not each
  connection's own count.
* At stride 2, a slot taken as ``s mod 512`` behaves exactly as the specified
  slot, so that change cannot be told apart.
* Dropped sends, acknowledgments before their sends and stride changes under
  traffic are not in this run.
