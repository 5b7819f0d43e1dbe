Sandfly-CCE specification
=========================

Sandfly-CCE is a delay-based window congestion-control engine for the eight
800 Gb/s scale-up Ethernet ports of an AI accelerator. For every connection it
keeps a congestion window, updates that window from the send and
acknowledgment events that its port reports, measures each round trip from a
timestamp ring, and grants transmit permission in round-robin order to
connections that have packets waiting and room in their window.

The engine is built in ASAP7 at 800 MHz as two levels. The slice
``cce_slice`` serves one port and 256 connections and is hardened once and
placed eight times (``u_slice0`` to ``u_slice7``). The top ``cce_top`` holds the
slices, the APB register file, the time base and the per-port counters. Ports
and registers are listed in the interface description
(Sandfly-CCE interface). This document gives the function, the arithmetic that the
reference model computes bit for bit, the pipeline, the resets, the clocking
and the floorplan, and closes with what differs in the 512-connection
derivative, a second design of the same engine.

Requirements are the customer's requirements for Sandfly-CCE. The round-robin
scan of per-connection counters under a credit check follows *Hardware
implementation of multimedia driven HFC MAC protocol* (section on the
upstream scheduler), and the halve-then-recover window law that the delay
response refines follows *Traffic management for ATM local area networks*
(section on rate-based congestion control).

Normal operation
----------------

The transmit scheduler of a port tells its slice which connections have
packets waiting (backlog events) and reports every packet that it sends
(send events) and every acknowledgment that it receives (acknowledgment
events). The slice answers with grants. Each grant names a connection and
assigns the port-wide packet sequence that the scheduler must put in that
packet. Sequences come from one 23-bit counter in the slice, one per grant,
so every sequence that the slice sees in an acknowledgment can be traced back
to exactly one grant.

A send writes the current time and the connection into the timestamp ring
at the slot of its sequence. An acknowledgment reads that slot back. When the
slot still belongs to the acknowledged packet, the difference between the
current time and the stamp is a round-trip sample. Below the connection's
target delay the window grows, above it the window is cut in proportion to the
excess delay, at most once per round trip. The grant picker keeps, for every
connection, how many more packets the window allows, and grants connections
that are open, backlogged and have room, in round-robin order.

Each slice retires one event every cycle, back-to-back events on one
connection included, which is 800 M events/s: the sends and acknowledgments
of an 800 Gb/s port at 256-byte packets (390.6 M each) with room left for
backlog and idle events.

Formats
-------

Event
~~~~~

An event is 64 bits on ``ev_data``.

========  ===============  =====================================================
Bits      Field            Meaning
========  ===============  =====================================================
63:62     kind             0 send, 1 acknowledgment, 2 backlog, 3 idle
61:53     connection       0 to ``CONNECTIONS`` - 1
52:30     sequence         send and acknowledgment: the packet's sequence
29:22     count            acknowledgment: packets acknowledged; idle: grants
                           returned unused; ignored on sends and backlog events
21        backlog valid    send and acknowledgment only: bit 20 is a backlog
                           update for the event's connection
20        backlog          the new backlog state when bit 21 is set
19:0      reserved         must be zero
========  ===============  =====================================================

A backlog event marks the connection as having packets waiting. An idle
event marks it as having none, and returns ``count`` grants that the
scheduler accepted but could not use. The backlog update carried in bits 21
and 20 of a send or an acknowledgment has the same effect on the backlog bit
as a separate event, so that a scheduler at line rate need not spend event
slots on backlog changes.

An event is dropped, and counted in the drop counter, when any reserved bit is
set, when bits 21 or 20 are set on a backlog or idle event, when its
connection is ``CONNECTIONS`` or above, when the connection is free, or when
its state word has an uncorrectable error. A dropped event changes no state
and no picker field, and a dropped send writes no ring entry.

Grant
~~~~~

A grant is 32 bits on ``gr_data``: the connection in bits 31:23 and the
sequence in bits 22:0. After reset the first grant carries sequence 0, and
every grant carries the next value, modulo 2^23.

Ring entry
~~~~~~~~~~

A ring entry is 32 bits: the connection in bits 31:23 and the stamp, the
time base when the send was in stage D, in bits 22:0. The ring holds 512
entries, two to a 64-bit word of the two ring SRAMs. Entry ``slot`` lies in
ring SRAM ``slot[8]``, word ``slot[7:1]``, bits 31:0 for ``slot[0]`` = 0 and
bits 63:32 otherwise.

Each port has a sample stride of 2^k packets (k = 0 to 3, set by the port
control command, 0 after reset). The sequences fall into groups of 2^k that
share ``s >> k``, and a group's slot is ``(s >> k) mod 512``, which is
``s[8+k:k]``. One sequence of each group is sampled. Split the low 9 + k bits
of the sequence into k-bit digits from bit 0 up, the last one zero-extended
when k does not divide 9 + k. A sequence is sampled when the XOR of these
digits is zero:

=====  ===================================================================
k      Sampled when
=====  ===================================================================
0      always
1      ``^s[9:0] == 0``
2      ``s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6] ^ s[9:8] ^ {1'b0, s[10]} == 0``
3      ``s[2:0] ^ s[5:3] ^ s[8:6] ^ s[11:9] == 0``
=====  ===================================================================

The low digit ``s[k-1:0]`` of the sampled sequence of a group is therefore
the XOR of the digits of the slot bits, and the bits above ``s[8+k]`` play
no part. With k = 1 the sequences whose low ten bits have even parity are
sampled.

A sequence ``s`` is in range while ``(next - 1 - s) mod 2^23`` is below
512 x 2^k, where ``next`` is the slice's sequence counter (the sequence of the
next grant). A send writes its entry at slot ``(s >> k) mod 512`` when ``s`` is
sampled and in range while the send is in stage D. Other sends write nothing,
so a send reported after its sequence has left the range (a late send) writes
no entry. An acknowledgment of sequence ``s`` gives a delay sample when all of
the following hold:

* ``s`` is sampled,
* the entry at slot ``(s >> k) mod 512`` holds the acknowledgment's connection,
* ``s`` is in range while the acknowledgment is in stage D.

The sample is the round trip ``rtt = (now - stamp) mod 2^23``, where ``now``
is the time base while the acknowledgment is in stage D. Round trips up to
2^23 cycles (10.5 ms) are measured exactly.

In range means that ``s`` is among the last 512 x 2^k sequences granted.
Groups g and g + 512 have the same slot bits, so their sampled sequences have
the same low digit and lie exactly 512 x 2^k apart. Take an acknowledgment of
``s`` in range. A newer sequence of the same slot is granted only after ``s``
has left the range, so its send has not yet written the slot. An older one
writes the slot only while it is in range, which is before ``s`` is granted
and so before the send of ``s``. The entry that the acknowledgment reads was
therefore written by the send of ``s`` itself, or the send of ``s`` was late,
in which case ``s`` is out of range at the acknowledgment too. A sample is
never taken from an entry that another packet overwrote, and every
acknowledgment in range whose own send wrote the entry gets its sample. The
acknowledgment of a late send is out of range and counts as one without a
sample (``stat_events`` bit 2). The wrap of the counter changes nothing,
because 2^23 is a multiple of 512 x 2^k. The sampled sequences of a slot step
by exactly 512 x 2^k modulo 2^23 (at stride 2, slot 1 is written by 8,387,587
and next by 3).

The ring therefore covers 512 x 2^k sequences. With stride 1 a port covers
512 outstanding packets, which is a round trip of 1.31 us at line rate. A port
that keeps more packets outstanding must raise its stride, or it gets no
samples at all, which shows as a rising count of acknowledgments without a
sample. With stride 2^k only one sequence in 2^k is sampled and the window
grows 2^k times more slowly, so such a port should use profiles with a step
2^k times larger.

Round robin
^^^^^^^^^^^

The sampled place must move from group to group, because the transmit
scheduler grants connections in turn. With N connections granted in turn,
connection c gets the sequences c, c + N, c + 2N and so on (mod 2^23). Write
N = 2^a x m with m odd, so that a is at most 9 for every N up to 512. The
rule reads only ``s mod 2^(9+k)``. Over any 2^(9+k) consecutive packets of
the connection, ``(c + jN) mod 2^(9+k)`` keeps the low a bits of c, and its
bits a to 8 + k take every value 2^a times, because m is invertible modulo
2^(9+k-a). These free bits are at least k adjacent bits, which reach every
bit of the digit XOR, so the XOR takes each of its 2^k values equally often.
Every 512 x 2^k consecutive packets of a connection thus hold exactly 512
sampled ones, for any N up to 512 and across the wrap of the counter. No
count of connections starves one of them.

Within such a span the samples of a connection bunch in a pattern that
depends on N. One pass of the counter (2^23 grants, 10.5 ms at line rate),
for every N from 1 to 512, gives the figures below.
``scripts/sample_spacing.py`` computes them and writes them, with those of
releases 1.0 and 1.1 and the distance at which each slot is rewritten, into
``runs/sample_spacing.txt`` (``make sample-spacing``). A run is counted in packets of one connection, from one
sampled packet to the next. The share is the connection's sampled packets
over its packets in the pass, times 2^k. It stays below 1.0 only because a
pass holds the integer part of 2^23 / N packets of each connection, which is
not a whole number of the spans above.

======  ===================================  =====================================
Stride  Longest run without a sample         Lowest share of a connection, x 2^k
======  ===================================  =====================================
2       33 packets (N = 31)                  0.996 (N = 445)
4       67 packets (N = 63)                  0.990 (N = 387)
8       123 packets (N = 189)                0.980 (N = 359)
======  ===================================  =====================================

Release 1.1's rule gave runs of up to 513, 519 and 2,086 packets and shares
down to 0.80, 0.59 and 0.37 on the same pass.

Order of ring accesses
^^^^^^^^^^^^^^^^^^^^^^

Events enter stage D one at a time, and the ring behaves as if each send wrote
its entry in its own stage D (section Pipeline). An acknowledgment therefore
reads the entries of all sends that were in stage D before it, one cycle or
many before, and of none that follow it, even in the next cycle. A later send
writes the SRAM in its stage P1, after the acknowledgment's read, and the
forwarding takes entries only from sends ahead of the acknowledgment. Take
the send of the sequence 512 x 2^k after ``s``. When it reaches stage D before
the acknowledgment of ``s``, its grant has already advanced the counter, so
the acknowledgment finds ``s`` out of range and takes no sample. When it
follows the acknowledgment, the acknowledgment reads the entry of ``s``. No
order of the two, in the same or adjacent cycles, gives a false sample.

Stride change
^^^^^^^^^^^^^

Change the stride only while the port has no packets outstanding, because
entries written under the old stride are read at other slots under the new
one. Port control takes effect in the cycle after the slice receives it,
unordered with events in the pipeline, so an acknowledgment still queued in
the slice counts as outstanding. Entries written under the old stride stay in
the ring until sends under the new stride reach their slots. After a change
made this way no acknowledgment reads them, because every later
acknowledgment is of a packet sent under the new stride, whose own send wrote
the slot that it reads. An acknowledgment of a packet stamped under the old
stride and judged under the new one reads another slot, and its sample is
undefined.

Reset value
^^^^^^^^^^^

After reset every entry holds connection 511 and stamp 0. Note that
connection 511 is never valid in release 1.x, but is valid in the
512-connection derivative. The reset value still gives no false sample there.
A sample is taken only when the sequence lies among the last 512 x 2^k
granted, and with the send reported before its acknowledgment, as the
scheduler must, the entry at that slot was then written by that sequence's
send. The reset value can therefore match only an acknowledgment of
connection 511 with no send before it, which is a fault of the scheduler.

Earlier rules
^^^^^^^^^^^^^

Release 1.0 sampled the sequences whose low k bits are zero. Its slots were
rewritten exactly 512 x 2^k later too, but when N is a multiple of 2^k every
sequence of a connection has the same low digit, so only the connections
whose low digit is zero were ever sampled (at stride 2 with 64 connections,
32 of them never). Release 1.1 took the XOR over all digits of the 23-bit
sequence. That samples every connection, but the low digit of a group's
sampled sequence then depends on bits above the slot, and the sampled
sequences of groups g and g + 512 lie up to 2^k - 1 closer than 512 x 2^k
(the closest 1,023, 2,045 and 4,089 apart). That is the case for a third of the
groups at stride 2 and nearly half at strides 4 and 8. A port near the top of
its coverage (1,024 packets outstanding at stride 2, 2,046 to 2,048 at stride
4, 4,090 to 4,096 at stride 8) could then pass the range check on a rewritten
slot. At stride 2, sequences 3 and 1,026 share slot 1, and an acknowledgment
of 3 with 1,026 the last grant has age 1,023 and reads the entry of 1,026, as
8,387,591 and 6 do across the wrap. If the same connection sent the later
packet, the round trip reads short, the window grows on a false low delay and
the sample clears the pending cut. Release 1.2 replaces the rule for that
reason (design review, D5). Stride 1 was never affected.

Release 1.2's rule adds no state. The send and the acknowledgment compute it
from their own sequence in stage D, and the slot, the ring, the range check
and the stride-change rule are those of release 1.0.

Connection state
~~~~~~~~~~~~~~~~

Each connection has a 128-bit state word: 120 bits of state and 8 check bits.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
1:0        state           0 free, 1 open, 2 closing (3 is never written)
5:2        profile         congestion profile, 0 to 15
33:6       window          unsigned, 12 integer and 16 fraction bits
45:34      in flight       packets sent and not acknowledged, 0 to 4095
68:46      last send       sequence of the last send
91:69      last ack        sequence of the last acknowledgment
114:92     last cut        time base at the last cut
115        cut pending     a cut was made and its round trip has not passed
119:116    reserved        zero
=========  ==============  ================================================

The check bits form a (128,120) SEC-DED code: a Hamming code over positions
1 to 127 with an overall parity bit. Data bit ``i`` (0 to 119) sits at the
``i``-th position, counting from 1, that is not a power of two (3, 5, 6, 7,
9, ...). Check bit ``j`` (0 to 6) sits at position 2^j and makes the XOR of
all positions whose index has bit ``j`` set equal to zero. The overall parity
bit makes the XOR of all 128 bits zero. The stored word holds data bits in
bits 119:0, the seven Hamming check bits in bits 126:120 and the overall
parity in bit 127. Bits 63:0 are stored in the bank's first SRAM and bits
127:64 in its second.

On a read the syndrome is the XOR of the positions of all set bits among
positions 1 to 127, and the parity is the XOR of all 128 bits. A zero
syndrome with even parity is a clean word. An odd parity is a single error,
at the syndrome's position (or in the parity bit itself when the syndrome is
zero), and is corrected. A non-zero syndrome with even parity is an
uncorrectable error.

Profile
~~~~~~~

A profile is 104 bits.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
22:0       target      target delay in ``clk`` cycles
30:23      step        additive step, in 1/16 packet
38:31      gain        cut gain, in 1/256
46:39      max cut     largest cut fraction, in 1/256
74:47      floor       smallest window, 12.16 packets
102:75     ceiling     largest window, 12.16 packets
103        reserved    zero
=========  ==========  ==================================================

A profile is valid when 1.0 <= floor <= ceiling <= 4095.0 (0x10000 <= floor,
ceiling <= 0xFFF0000). The top refuses to commit an invalid profile, so the
rounded-up window always fits the 12-bit in-flight count and no window can
fall below one packet. Every profile is zero, and so invalid, after reset.

Window arithmetic
-----------------

All quantities are unsigned integers. ``lead(x)`` is the position of the most
significant one bit of ``x``. The reciprocal table has 64 entries,
``R(m) = floor(2^22 / (64 + m) + 1/2)`` for ``m`` = 0 to 63, so ``R(0)`` is
65536 and ``R(63)`` is 33026.

Increase
~~~~~~~~

For a window ``W`` (12.16) and an acknowledgment count ``c``:

* ``L = max(lead(W), 16)``
* ``m = (W >> (L - 6)) mod 64``, or 0 when ``W`` is below 2^16
* ``sc = step x c``
* ``inc = (sc x R(m)) >> (L - 12)``

``inc`` is step x count / window in 12.16 packets, with the window's
reciprocal taken from its top seven bits.

Cut
~~~

For a round trip ``rtt`` above the target:

* ``excess = rtt - target``
* ``L2 = lead(rtt)``
* ``m2 = (rtt >> (L2 - 6)) mod 64`` when ``L2`` >= 6, else ``(rtt << (6 - L2)) mod 64``
* ``gr = gain x R(m2)``
* ``e = (excess << 10) >> L2``
* ``f = min((e x gr) >> 18, max_cut << 8)``
* ``cut = (W x f) >> 16``

``f`` is the cut fraction gain x excess / rtt in 1/65536, limited to the
profile's maximum cut.

Update rule
~~~~~~~~~~~

``inc`` and ``cut`` are computed from the window and profile as read from the
state memory in stage D, with a single error corrected, even when the read is
stale. The rule below is applied in stage M to the current state of the
connection, which is the result of the previous event on that connection when
that event is still in the pipeline (forwarding). An event that closely
follows another on the same connection therefore uses the older window's
reciprocal and the older window in ``cut``, while everything else uses the
current state. Configuration commands drain the pipeline around themselves
(see below), so an event never mixes the profile of one setup with the state
of another.

For a send: in flight becomes ``min(in flight + 1, 4095)`` and last send
becomes the sequence.

For an acknowledgment with count ``c``: in flight becomes
``max(in flight - c, 0)`` and last ack becomes the sequence. Then, when the
acknowledgment gives a sample:

* ``elapsed = (now - last cut) mod 2^23`` and ``due = elapsed >= rtt``.
* When ``rtt > target`` and (cut pending is clear or ``due``): the window
  becomes ``clamp(W > cut ? W - cut : 0)``, cut pending is set and last cut
  becomes ``now``. This is a cut, and is counted.
* When ``rtt <= target``: the window becomes
  ``clamp(min(W + inc, 2^28 - 1))``.
* Otherwise the window is unchanged.

``clamp(x)`` is ``min(max(x, floor), ceiling)`` with the profile's floor and
ceiling. After the acknowledgment, cut pending is set if the acknowledgment
cut, and is otherwise kept only when it was set, ``due`` is false (or there
was no sample) and in flight is not zero. So the first sampled acknowledgment
one round trip after a cut, or the in-flight count reaching zero, clears it,
and the comparison of ``elapsed`` never spans more than one round trip.

Backlog and idle events change no state word field.

Grant picker
------------

Each connection has in flip-flops an open bit, a backlog bit, a 6-bit pending
count of grants not yet reported as sent, and a 6-bit headroom. Stage W of
every event that is not dropped writes the open bit (state open), and the
headroom, which is ``ceil(window) - in flight`` limited to 0 to 63, where
``ceil(window)`` is the window rounded up to whole packets. The backlog bit is
set by a backlog event and by a send or acknowledgment that carries a backlog
update of 1, and cleared by an idle event or an update of 0. The pending count
is lowered by one for a send and by ``count`` for an idle event, never below
zero.

A connection is eligible when it is open and backlogged and its pending count
is below its headroom. The picker works in two stages. In the first, each of
16 groups of 16 connections registers an eligibility bit for each connection:
``pending + 1 < headroom`` for the connection that the second stage grants in
the same cycle, whose pending count does not yet show that grant, and
``pending < headroom`` for all others (both with open and backlog). In the
second, the picker grants the first eligible connection after the last one
granted, in round-robin order from connection 0 after reset, provided the
two-entry output queue held fewer than two grants at the start of the cycle.
The grant raises that connection's pending count by one at the end of the
cycle, takes the sequence counter's value and advances the counter. An idle
event and a grant of one connection in the same cycle leave its pending count
at ``max(pending + 1 - count, 0)``. A single connection with room can thus be
granted every cycle, and a grant never takes a connection's pending count past
its headroom as the first stage saw it. Because the first stage reads the
registered fields, a connection stays eligible for one cycle after a teardown
or release clears its open bit. A grant in that cycle, or in the cycle of the
release, still counts, and after a release the pending count can read 1 or 2
until the next setup.

``gr_ready`` pops the output queue directly. With ``gr_ready`` held high, the
queue holds one grant and the picker grants every cycle.

From an acknowledgment accepted on ``ev_`` in cycle 0 with ``k`` events
queued ahead of it, the picker fields change at the end of cycle 8 + ``k`` and
a grant that depends on them leaves on ``gr_`` in cycle 11 + ``k``. The queue
ahead of an acknowledgment never holds more than one event (see
Configuration), so the bound of 12 cycles holds.

Pending and headroom are six bits, so one connection can have 63 grants
outstanding between the picker and its send events. At line rate (0.488
grants a cycle) this covers a scheduler that reports a send up to 118 cycles
(147 ns) after the grant, less the slice's own 11 cycles.

Connections and configuration
------------------------------

A connection is free after reset. Setup makes it open with a profile and an
initial window, in-flight count, sequences, last cut and cut pending all zero,
and clears its picker fields (open set, headroom from the window). Setup is
refused unless the connection is free, or closing with nothing in flight and
no pending grants. Teardown moves an open connection to closing: it is not
eligible again after the cycle that section Grant picker gives, its sends and
acknowledgments are still counted, and it can be set up again once its
in-flight and pending counts are zero. Teardown of a
free connection is refused. Release writes the whole state word zero (state
free) and clears all its picker fields, whatever its state. It is meant for a
connection whose counts can no longer reach zero, such as one closed by an
uncorrectable error or whose peer has failed. Software must first make sure
that the scheduler reports no more events for that connection, because events
for a free connection are dropped. Query returns the state word and picker
fields. Inject rewrites the stored word with one or two bits inverted (see the
Sandfly-CCE interface), for testing the error path.

A configuration command reaches the slice on the ``cfg_`` bus. The slice holds
``ev_ready`` low from the cycle after it receives the command. The command
enters stage D once the queue and the pipeline are empty, and no event enters
stage D in the seven cycles after it, so that the command reads the latest
state and every later event reads the command's write. ``ev_ready`` rises
again when the command leaves stage W. Events accepted before ``ev_ready``
fell are handled before the command, and events accepted after it rose are
handled after it. A command therefore costs about 20 event slots. Profile
writes, port control and a command refused for its code or connection do not
enter the pipeline and do not hold ``ev_ready`` low. Profile writes and port
control take effect in the cycle after the slice receives them, and the order
between them and events in the pipeline is free. Each event is computed with
one whole profile, old or new.

An uncorrectable error in a state word read by an event or a command (other
than release) drops the event or command, writes the connection as closing
with every other field zero, and is counted. The open bit and the headroom
are written from that closed word and read 0. Events on the connection until
its release leave its picker fields and every field of its state word but the
state free, because it is never eligible and must be released. A single error
is corrected, counted, and written back by
the event's own write, because every event and command writes its connection's
state word in stage W (a dropped event on a free connection writes the word
back unchanged), except an event dropped for its format, which reads and
writes no state word and leaves a single error for the next event. When
an older event on the same connection is still in the pipeline, the word that
an event reads is stale and is replaced by the forwarded state, so its errors
are neither counted nor acted on: the older event has already met them.
Release of a word with an uncorrectable error is done and not counted, a
query reports the picker fields as they stand at its stage M, teardown of a
closing connection is done, and inject with both bit numbers equal inverts
that one bit.

Pipeline
--------

========  ======================================================================
Stage     Work
========  ======================================================================
Q         16-entry event queue in flip-flops, rows clock-gated by their write
D         head decoded and checked, time and sequence counter sampled, ring
          written for a send, SRAM read addresses driven
R         state word (bank pair) and ring word registered at the SRAM outputs
E         bank select, SEC-DED check and correction, round trip, sample check
P1        profile read, comparison with target, reciprocal lookups, step x
          count, gain x reciprocal, normalised excess
P2        increase, cut fraction
P3        cut amount; forwarding base preselected from the history of the last
          merged states
M         base select (previous result or preselected), update rule, clamp
W         SEC-DED encode, state write data registered, picker fields written
========  ======================================================================

An event accepted on ``ev_`` in cycle t is at the queue's head, in stage D,
in cycle t + 1, or in the first cycle after that in which the event ahead of it
has left stage D and no command holds stage D. It passes one stage a cycle
from there. The time base that the slice sees advances by one every cycle, so
a round trip is the number of cycles between the send's stage D and the
acknowledgment's, and the same holds for the time since a cut.

The ring entry of a send is written once the send is known not to be dropped
(stage P1), and an acknowledgment within three slots of its send takes the
entry from the send's stage registers, so the ring behaves as if written in
stage D. A state read in D misses the writes of the seven events ahead of it. The
previous cycle's result and the history cover all of them, including a read
and a write of one address in one cycle, where the SRAM returns the old word.

After the slice leaves reset it writes every state word (free, correct check
bits) and every ring entry in 128 cycles, then raises ``ev_ready`` and
``cfg_ready``.

Resets
------

``rst_n`` resets the whole core domain: the slices, the register file, the
profiles, the counters and the time base. ``apb_rst_n`` resets the APB slave
and its half of the clock-domain crossing. Both are asserted asynchronously
and released through two-flop synchronizers in their own domains. The top
sends the synchronized core reset to every slice through one register, and
each slice takes it through a register of its own. Both registers are
asserted asynchronously with the reset and released at a ``clk`` edge, so a
slice enters reset as soon as ``rst_n`` falls and leaves it two ``clk`` edges
after the synchronized reset is released.

``rst_n`` must be held low for at least 40 ns (4 ``apb_clk`` cycles, 32
``clk`` cycles), so that the APB side sees it. ``apb_rst_n`` must be held low
for at least 40 ns (4 ``apb_clk`` cycles). Both clocks must run during a
reset.

While the core domain is in reset, no slice accepts an event or a command and
no slice offers a grant: ``ev_ready``, ``gr_valid`` and ``cfg_ready`` are
forced low by the slice's own reset register, at every ``clk`` edge at which
``rst_n`` has been low for longer than the assertion path's delay (see the
Sandfly-CCE integration notes, section Resets). An APB access that needs the
core domain while ``rst_n`` is asserted (as seen through the APB side's
synchronizer) completes with ``apb_slverr`` and has no effect. An access whose
setup phase falls at one of the first five rising ``apb_clk`` edges after
``rst_n`` rises may do the same. Every access whose setup phase falls at the
sixth edge or later completes normally, also while the slices initialize. An
APB reset during an access abandons it. Whether the core side had already
performed the access's write is then free. After either reset the crossing
starts idle, and after an APB reset the first access completes normally unless
``rst_n`` refuses it as above.

Clocking
--------

``clk`` runs at 800 MHz and ``apb_clk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz with ``scan_en`` high. The clock
budget, at the slow corner, is 300 ps from the top's clock pin to each slice
clock pin and 250 ps from the slice clock pin to every flip-flop and SRAM
clock pin, which is 550 ps of insertion delay against the limit of 600 ps,
and 80 ps of skew across the hierarchy against the limit of 100 ps.

The port engines launch and capture the event and grant interfaces through
their own trees of 600 ps at the slow corner. A block whose registers see the
clock earlier loses the difference from every input's budget, so delay
buffers between the top's clock pin and the root of its tree bring the latest
sink as near 600 ps at the slow corner, on the placement estimate, as whole
buffers of about 35 ps allow. The routed tree comes out about 30 ps faster
than that estimate, which keeps the routed latest sink under the limit
(553 ps flat in the release run). The buffers move every sink alike, leave
the skew as it is, and are not counted against the trunk's 300 ps.

The routed tree is faster at the fast corner than its estimate at global
routing, and the port budgets, which follow the registers' mean arrival, move
with it. A timing ECO on the routed database repairs what that and the
extraction leave, with the flow's hold margin and a setup margin of 30 ps,
and repairs slew with ``scan_en`` free of its case analysis.

Floorplan
---------

The slice's core follows from its synthesized netlist: the cell area with
every flip-flop counted as its scan twin (6,906 um2), 4% for taps, port
buffers and repair, and the six SRAMs (1,685 um2), over 54% utilization,
which is 16,405 um2. At an aspect of 1.35 that is a core of 110.3 x 148.8 um
and a die of 112.4 x 150.9 um. The SRAMs stand in two columns of three
against the west and east core edges with their pins, all on M4 on one edge,
facing the centre, so the west column is mirrored. The west column holds
state bank 0 and ring 0, the east column state bank 1 and ring 1, each ring
SRAM at the column's north end, and every SRAM sits at a height that puts its
pins on M4 tracks. The columns are derived from ``CONNECTIONS`` (two state
SRAMs for every 128 connections). Event, grant and scan pins are on the north
(port) edge, and the ``cfg_``, ``rsp_``, ``time_``, ``stat_``, reset, scan
enable and clock pins on the south (channel) edge, the clock at its middle.
Signals use M1 to M5. The grid has M1 and M2 rails, M5 straps 2.7 um apart
(1.08 um over the SRAMs, whose M4 supply bars join them) and M6 straps 0.544
um wide and 5.4 um apart, which are the slice's supply pins. The slice's
abstract blocks M1 to M5 over its whole area and on M6 only its straps, so
the top's signals may cross a slice on M6 between the straps and on M7.

The event and grant inputs may change up to 100 ps before the slice's mean
clock arrival (``set_input_delay -min -100``), so that the slice, and not the
top, delays its short input paths for hold: a delay on the top's input net
would also lengthen the long paths from the pin that the port engines' trees
bound (see Clocking).

The top's die follows from the slice: four slices and three channels of
12.0 um across, a west region of 30.2 um and the core margin make 520.2 um,
and two slices, a 11.9 um channel and two edge strips of 7.0 um for the port
buffers make 332.1 um. Slices 0 to 3 form the north row and 4 to 7 the south
row, west to east, the south row mirrored about the x axis so that every
port edge faces its die edge. The west region holds the APB slave, the
register file, the time base and the 64 counters, whose read path then stays
local. The central channel holds the configuration and response registers
and the clock trunk. The top routes signals on M1 to M7, across the slices on
M6 and M7 only, and its M8 and M9 mesh reaches every M6 strap of every slice
through via stacks, four times closer over the SRAM columns. The buses between
the west region and the slices fill the central channel's horizontal tracks
(global routing overflowed there with the slices closed on M6), so the
longer ones run over the slices on M6.

Sizes
-----

At ``CONNECTIONS`` = 256 a slice has 256 x 14 picker flip-flops and 256
registered eligibility bits, 16 x 103 profile flip-flops, a 16 x 64 event queue
and about 2,400 pipeline flip-flops (the forwarding history and the read word
carried to stage M are most of them), about 9,100 flip-flops in all, and six
``fakeregfile_128x64`` SRAMs: four for the state (two banks of two) and two
for the ring. State SRAMs scale with
``CONNECTIONS`` (two per 128 connections), the ring does not.

Late kit update
---------------

The late kit update is read as follows. A cell is banned when it is an SLVT
cell of drive x1 (the ``x1`` drive in its name, so fractional drives such as
``xp33`` and ``xp5`` stay allowed), or an AOI or OAI cell with four or more
input pins in its Liberty view (``AOI22``, ``AOI211`` and ``OAI31`` are banned,
``AOI21`` and ``OAI21`` are not). The list is generated from the kit's Liberty
files by script, never typed in. Wire capacitance rises by 8% on M1 to M7, in
the placement estimates and in every capacitance of the extraction rules for
those layers, and M8, M9 and every resistance stay as they are.

The frozen design is built with the kit as it is and bans nothing. The ECO
replaces every banned instance on each level's routed database, repairs what
the higher capacitance costs, and keeps the floorplan, pins, SRAMs, slice
instances and the clock tree's structure. Beyond the banned instances, at
most 5% of the standard-cell instances of a level may be resized, replaced or
moved.

512-connection derivative
-------------------------

The 512-connection derivative is a second design of the engine at its own full
size. Its slice ``cce_slice_512`` serves one port and 512 connections and is
placed eight times (``u_slice0`` to ``u_slice7``) in ``cce_top_512``, which
instantiates it with no parameter override. Release 1.2 is not changed by it
and remains the design that is signed off.

Make writes both levels into ``build/derivative/rtl/`` from
``rtl/cce_slice.sv`` and ``rtl/cce_top.sv`` of release 1.2, so the derivative
takes the ring range fix with it. The modules are renamed and ``CONNECTIONS`` defaults to 512 in the
slice. No other line differs, and make checks the count of changed lines.
Clocks, resets, modes, port names and widths, signal prefixes, port budgets
and the number of scan chains are those of release 1.0. The sections above
hold for the derivative with ``CONNECTIONS`` = 512, except where this section
says otherwise.

Limits
~~~~~~

The sign-off configurations ``signoff/cce_slice_512.toml`` and
``signoff/cce_top_512.toml`` lock limits of the same names. They are the
targets of release 1.0 from the requirements, unchanged, and planned sizes set
for the derivative.

=======================================  ==============================================
Target                                   Limit
=======================================  ==============================================
Events retired per cycle and slice       1.0
Acknowledgment to grant eligibility      12 cycles
Clocks and uncertainties                 as release 1.0 (``clk`` 800 MHz, ``apb_clk``
                                         100 MHz, 40 ps of setup uncertainty)
Port budgets                             as release 1.0 (Integration notes, section
                                         Port timing)
Insertion delay and skew                 600 ps and 100 ps at the slow corner
Slice                                    a rectangle at 54% utilization, aspect 2:1 at
                                         most, signals on M1 to M5
Top                                      two rows of four slices, plain channels of
                                         12 um at most
SLVT share of cells                      32% at most
Static IR drop                           0.6% slice, 1.9% top, 2.5% in all
Planned cells                            72,000 a slice, 18,000 for the top
=======================================  ==============================================

Connections
~~~~~~~~~~~

All connection numbers from 0 to 511 are valid. An event or a command for a
connection of 256 or above, which release 1.x drops and counts or refuses as
out of range, is handled like any other, and the range conditions of the event
format and of the configuration commands do not apply. The reset value of the
ring names connection 511 (see the note in section Ring entry).

State memory and picker
~~~~~~~~~~~~~~~~~~~~~~~

The state words stand in four banks of two ``fakeregfile_128x64`` SRAMs, which
hold the low and high 64-bit halves of the 128-bit word. The bank is
connection bits 8:7 and the word address bits 6:0. The state memory selects
the bank by ``read_connection[8:7]`` and holds the selected word for stage E.
The ring is unchanged, two SRAMs of 512 entries. A slice therefore holds ten
SRAMs and the engine 80, with 160 SRAM clock pins (``rclk`` and ``wclk``).

The grant picker has 32 groups of 16 connections in the same two pipelined
stages. The eligibility vector of each group is registered in stage 1 and
picked in stage 2 with the current pointer. No register was added to the
pipeline. The picker fields still change 8 or 9 cycles after an
acknowledgment is accepted, and the bound of 12 cycles holds as at 256
connections.

Sample stride at 512 connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring keeps 512 entries, and a stride of 2^k covers 512 x 2^k outstanding
packets of a port. With 512 connections at a window of one packet a port
already has 512 packets outstanding, so software must set the stride from the
number of packets that the port can have outstanding:

=======================  ======  ==============================  ===============================
Packets outstanding      Stride  Mean window, 512 connections    Round trip covered at line rate
=======================  ======  ==============================  ===============================
up to 512                1       up to 1 packet                  1.31 us
513 to 1,024             2       up to 2 packets                 2.62 us
1,025 to 2,048           4       up to 4 packets                 5.24 us
2,049 to 4,096           8       up to 8 packets                 10.5 us
above 4,096              none    above 8 packets                 n/a
=======================  ======  ==============================  ===============================

The round trips are those of 256-byte packets at 390.6 M packets/s. Beyond
4,096 packets no stride covers the ring, and acknowledgments of overwritten
entries give no sample and are counted, as in release 1.x. The rules of
section Ring entry stand. A stride of 2^k calls for profiles with a step 2^k
times larger, and the stride is changed only while the port has no packets
outstanding. The spacing figures of that section were computed for N from 1 to
512 and hold for the derivative.

Under release 1.2's rule the range check is exact up to the top of every row.
Make writes the derivative's slice from the release's slice RTL, so the
derivative takes the rule with it. Its first pass (runs/, record 18) was built
with release 1.1's rule, under which a port at the top few counts of the rows
for strides 2, 4 and 8 could take a false sample (section Ring entry).

Sizes at 512 connections
~~~~~~~~~~~~~~~~~~~~~~~~

At 512 connections a slice has 512 x 14 picker flip-flops and 512 registered
eligibility bits, and its profiles, event queue and pipeline are those of the
256-connection slice, about 13,000 flip-flops in all. The plan for the slice
is the first synthesis at 256 connections plus twice the cells that each
further 128 connections added there.

The first synthesis of the derivative, run with the project's synthesis script
for it (``tools/README.rst`` names the tool of each step), gave these counts:

=========================  ============  ===============  ==========
Level                      Planned       First synthesis  Difference
=========================  ============  ===============  ==========
``cce_slice_512``          72,000        72,269           +0.4%
``cce_top_512`` alone      18,000        16,663           -7.4%
Engine (8 + 1)             594,000       594,815          +0.1%
=========================  ============  ===============  ==========

The slice has a cell area of 12,642 um2 and a worst slack of -192 ps on ideal
clocks and fan-out wires. Both levels are within 15% of their plan, which
therefore stands, and no breakdown by unit is needed.

Kit
~~~

The derivative is built on the kit after the late kit update from its first
synthesis on, read as in section Late kit update. The banned masters are
barred in synthesis and in every layout stage by a dont-use list that make
builds by script from the rule of the update (``build/eco/banned_cells.txt``).
The layout stages read a kit folder, ``build/derivative/asap7``, whose
placement estimates and extraction rules carry the 8% higher wire capacitance
on M1 to M7, and the sign-off corners extract with the same scaled rules.
There is no kit ECO stage. The project's checks count banned instances at both
levels, and zero are expected.

Outlines
~~~~~~~~

The core of the slice follows from the first synthesis as in release 1.x: the
cell area with every flip-flop counted as its scan twin (10,836 um2), 4% for
taps, port buffers and repair, and the ten SRAMs (2,809 um2), over 54%
utilization, which is 26,071 um2. At an aspect of 1.35 that is a core of
138.94 x 187.65 um and a die of 141.102 x 189.810 um (26,782.6 um2). The first
placement reached 54.6% (runs/, record 17), within a point of the target.

Five SRAMs stand in each column. The west column holds ring SRAM 0 at its
north end and then state banks 0 and 1, the east column ring SRAM 1 and then
banks 2 and 3. Their pins, all on M4 at one edge, face the logic, so the west
column is mirrored. The pins of the slice are placed as in release 1.x.

Signal routing over the SRAMs is obstructed on M5. The obstruction is added
after the power grid is built, because the grid builder leaves obstructed
areas bare. The first route of the slice, without it, left 7 router markers
where the router dropped an M4-M5 via onto the write-address pin
``waddr_in[2]`` at the macro edge, whose M4 pin lies 0.024 um beside an M4
supply bar of the macro. With the obstruction the router leaves each SRAM pin
sideways on M4, and the slice routes with no marker.

The die of the top follows from the slice in the same way. Four slices of
141.102 um, three channels of 11.826 um and the west region of 30.24 um make a
core 630.126 um wide. Two slices of 189.810 um, the central channel of 11.880
um and two edge strips of 7.02 um make it 405.540 um high. With the core
margin the die is 634.446 x 409.860 um (260,034 um2). Both channel widths are
within the 12 um limit, and slices, regions and pins are arranged as in
release 1.x.

Spare cells
~~~~~~~~~~~

Both levels of the derivative hold spare cells, which release 1.x does not. A
group holds 17 RVT gates, none of them banned (two INVx1, INVx2, two NAND2x1,
two NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AO21x1, OA21x2, AO22x1, OA22x2,
AO32x1 and BUFx2), two DFFHQNx1 RVT flip-flops, and one TIELOx1 tie cell that
ties all inputs of the group low but the flip-flops' clock pins. Those are on
the clock port's net, so that clock-tree synthesis takes them as sinks: a
spare flip-flop is then ready for an ECO with no clock to route, and none is
an unclocked register, which sign-off's constraint check would not pass.
After global placement a script places a group at each point of a 20 um
square grid over the core that is clear of the SRAM and slice halos. A group
is 6.21 um wide with its gates alone and 8.37 um with its flip-flops, and a
point with room for the gates but not for the flip-flops gets a group
without them. The groups are then legalized and marked do-not-touch.

=================  ======  =====  ===========  =========  ==========================================
Level              Groups  Gates  Flip-flops   Tie cells  Where
=================  ======  =====  ===========  =========  ==========================================
``cce_slice_512``  45      765    90           45         the logic between the SRAM columns
``cce_top_512``    60      1,020  80           60         40 in the west region, with
                                                          flip-flops, and 20 in the channel
                                                          between slice columns 2 and 3, without
=================  ======  =====  ===========  =========  ==========================================

In the top's channel between slice columns 2 and 3 the grid points stand
3.44 um from the halo of slice 3, short of the 4.19 um that half a group with
flip-flops needs, so those 20 groups hold gates only.

The groups are sized by the functional fix of release 1.1, which added 89
cells (17 AO32, 10 full adders, 9 AND2, 8 XOR2, 8 inverters, 5 OR2, 5 AO21, 4
XNOR2 and single cells of other kinds). On a 20 um grid any point of the logic
away from the edges has at least 8 groups (136 gates) within 35 um and at
least 12 (204 gates) within 43 um. A change of that size can therefore be made
from spares within a short wire of its pins, with cells that a group lacks,
such as the full adder, built from several spare gates. A change that needs
a register takes a spare flip-flop, up to two a group. The spare flip-flops
have no reset and are on no scan chain, so a register with a reset, or one
that must be scanned, still needs the base layers.

Clock split
~~~~~~~~~~~

Release 1.0 split the 600 ps limit as 300 ps for the trunk of the top and 250
ps for the tree of the slice (section Clocking). At the first placement of the
derivative the slice tree with the LVT clock buffers of release 1.0 reached
219 to 281 ps (slow corner, placement estimates). SLVT clock buffers above
drive 1 (``BUFx4``, ``BUFx8`` and ``BUFx12f``, with ``BUFx16f`` at the root)
took it to 182 to 230 ps, and the layout uses them. The trunk and H of the top
reach the slice clock pins in 281 ps without root delay (slow corner,
placement estimates, SLVT trunk buffers as in release 1.0). The top adds root
delay buffers until the latest sink nears 600 ps on estimates, for the reason
given in section Clocking. That takes two buffers and puts the slice clock
pins at 350 ps. Level by level the latest sink then stays under about 580 ps,
and the structure of release 1.0 is kept.

A flat trial at the first placement of both levels (runs/, record 16) timed
both trees on placement estimates to all 108,697 sinks: 13,001 in each slice,
its 20 SRAM clock pins included, and 4,689 in the top.

======  ====================  =========  ========
Corner  Insertion delay       Mean       Skew
======  ====================  =========  ========
SS      519.9 to 541.8 ps     534.9 ps   21.9 ps
FF      298.5 to 353.7 ps                55.2 ps
======  ====================  =========  ========

Routed with release 1.x's settings, the trunk and the H wove among the buses
of the central channel on M2 to M5 and reached the slice clock pins 65 ps
later than estimated, with 86 ps of skew at the slow corner and 118 ps at the
fast one (runs/, record 16). The derivative's top therefore routes its clock
on M6 and M7 alone, where the trunk runs straight, and stops the root delay
40 ps earlier (one buffer in place of two), because even on M6 the routed
trunk comes out about 40 ps slower than its estimate.

The budget of the derivative is derived from these figures. Unlike that of
release 1.0, its trunk budget includes the root delay.

=======================================  ==========================  ==========================
Budget at the slow corner                Release 1.x                 Derivative
=======================================  ==========================  ==========================
Top clock pin to slice clock pin         300 ps, root delay apart    350 ps with root delay
                                                                     (315 ps routed without)
Slice clock pin to every sink            250 ps                      240 ps
Latest sink, planned                     550 ps                      below 590 ps
Skew across the hierarchy, planned       80 ps                       60 ps
=======================================  ==========================  ==========================

The limits stay at 600 ps and 100 ps. The routed figures come from the first
full pass (runs/, record 18) and are given in the README's section on the
derivative.

The top's registers
^^^^^^^^^^^^^^^^^^^

The top's 4,689 registers sit in the west region beside the clock pin, and
the slices' registers behind the trunk, the H and the slice's own tree. A
balance holds at both corners only if both paths are made of the same parts,
because extraction gives one set of parasitics for every corner: wire delay
stays the same from SS to FF while gate delay falls to about 0.55 of its SS
value. The first pass took the registers' delay from RVT buffers with no wire
between them and an LVT tree. Balanced at SS, that path fell to 0.55 of its
delay at FF, the slices' path to about 0.69, and the registers saw the clock
about 100 ps early at FF (runs/, record 18).

The derivative's top therefore builds the registers' tree with the slice's
SLVT clock buffers and takes the registers' delay from a branch of the
trunk's make-up, ``BUFx12f`` SLVT repeaters at most 70 um apart on M6 and M7
with the trunk's routing rule, laid up and down the west region. Routed, the
branch keeps 0.72 of its SS delay at FF (147.0 of 204.1 ps), against 0.68 for
the trunk to the slice clock pins (243.6 of 360.9 ps), so a shift of the
registers moves both corners alike within a few ps.

Its length is set twice. After the tree is built it is halved until the
registers' mean arrival meets the slices' registers at SS on placement
estimates: the slice clock pins' mean arrival plus the slice model's greatest
internal latency. After routing, on the extraction, the root delay is lifted
while the latest sink lies within 20 ps of the 600 ps limit, because the
trunk routed in the channel comes out 40 to 70 ps slower than its estimate.
The branch is then lengthened or shortened by the shift of the registers that
gives the least skew at the worse of SS and FF, with the FF share of the
shift taken from the routed branch, and a shift under 3 ps is left alone.
The aims are a skew under 60 ps at both corners, the latest sink under 580 ps
at SS, and hold at every endpoint and port with the 10 ps uncertainty. The
flat check of the layouts of release 1.2's RTL gives 55.2 ps of skew at SS
and 53.4 ps at FF, the latest sink at 515.5 ps and hold +12.3 ps at FF
(runs/, record 21).

Placed timing
~~~~~~~~~~~~~

Timing at placement is taken at the slow corner with scan flip-flops and clock
gates in place, 5% on-chip variation and 40 ps of setup uncertainty. Both
levels are within 5% of the 1.25 ns period (62.5 ps) on ideal clocks.

======================================  ======================================  ==========
Figure                                  Value                                   Run
======================================  ======================================  ==========
Slice setup, ideal clocks               -5.7 ps                                 record 17
Top setup, ideal clocks                 +57.4 ps                                record 17
Slice setup with its trial tree         +71.4 ps (routed, flow's estimate)      record 16
Flat timing with both trial trees       setup +51.2 ps and hold +33.1 ps at     record 16
                                        SS, hold +1.3 ps at FF
======================================  ======================================  ==========
