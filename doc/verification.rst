Sandfly-CCE verification
========================

The testbench ``cce_tb`` places ``cce_top`` once as ``dut`` and checks it at
its ports against a reference model written from the specification. The bench
drives ``clk`` at ``+period_ns`` (1.25 ns by default), ``apb_clk`` at 10 ns
(2.9 ns in the runs ``connections``, ``profiles``, ``reconnect`` and
``stride``, see Runs), both resets, an APB master, and a stand-in transmit scheduler on each
of the eight event and grant ports. ``scan_en`` and ``scan_in`` are held at
0. Every run prints its progress, a ``CHECK FAIL`` line for each failed
check, and ends with exactly one ``BENCH PASS`` or ``BENCH FAIL`` line.

Files
-----

=============================  ===============================================
File                           Contents
=============================  ===============================================
``tb/cce_model_pkg.sv``        reference model: formats, window arithmetic,
                               SEC-DED, one slice model per port, time base
``tb/cce_tb_traffic_pkg.sv``   port scheduler stand-in: grants in, sends and
                               acknowledgments out, ``gr_ready`` patterns
``tb/cce_tb.sv``               bench module, APB master, monitor and runs
=============================  ===============================================

Compile the RTL first, then ``tb/models/fakeregfile_128x64.sv``, then (for
your own runs) ``tb/models/icg_cells.sv``, then the three files above in the
order given. Give the simulator a default timescale of ``1ns/1ps`` because
the RTL sets none. For example::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module cce_tb -f files.f
    obj_dir/Vcce_tb +test=workload

The project's simulator runs the same files; its command line is in
``tools/``.

==============  ==============================================================
Plusarg         Effect
==============  ==============================================================
``+test=``      run to perform (table below), ``workload`` by default
``+seed=``      seed of the scheduler's traffic (default 1)
``+trace=``     print every event in stage D and every grant of one port
``+long_rtt=``  round trip of the R16 case in ``review`` (default 20,000)
==============  ==============================================================

The traffic comes from the bench's own xorshift generator, so you see the same
sequence in every simulator. The bench assumes no register value before the
first reset, so every run also passes from a random start state (Verilator
built with ``--x-initial unique`` and run with ``+verilator+rand+reset+2``, or
the project's simulator with a random two-state start).

How the bench judges
--------------------

The model follows every accepted event to its stage D cycle. An event
accepted in cycle t reaches stage D in cycle t + 1, or one cycle after the
event ahead of it. A command is placed between the events accepted before
``ev_ready`` fell and those accepted after it rose. An event's increase and
cut are computed from the window written by the events on its connection
that were in stage D eight or more cycles before it, and every other field of
the update uses the connection's latest state, as the update rule states.

The model runs the grant picker cycle by cycle: picker fields written at the
end of stage W (seven cycles after stage D), the first stage's two
eligibility bits, the round-robin pick with the previous grant's second bit,
the two-entry output queue and the sequence counter. The bench compares
``grP_valid`` and ``grP_data`` with the model in every cycle of every run, so
a grant that is early, late, to the wrong connection or with the wrong
sequence fails at once (check ``grant_stream``). The acknowledgment sample
rule uses the model's own sequence counter at the acknowledgment's stage D.
The model picks the sampled sequence of each stride group by the XOR of the
k-bit digits of its low 9 + k bits, on sends and acknowledgments alike, as
release 1.2 does.

From the cycle after a command reaches a slice until it leaves stage W,
``ev_ready`` must stay low. A rise followed by a second fall during one
command fails the check ``command_hold``.

Each command through CMD is compared beat by beat with the model's response.
Counters are read at quiet points, with ``gr_ready`` held low, and compared
with the model's counts. Query responses show the window, in-flight count,
sequences, cut-pending bit and last-cut time of a connection, so a wrong
window anywhere in a connection's history shows in the next query.

The runs ``connections``, ``profiles`` and ``reconnect`` issue hundreds to
thousands of commands. Most of them are written without a STATUS poll or a
response read. The next CMD write follows as soon as the model has taken the
command through stage D and ``ev_ready`` is high again, and a write that
still finds a command busy gets ``apb_slverr`` and is repeated. Their effect
is judged by the grants, by the counters and by queries, of which some read
only beats 0, 1 and 4 or only beat 1.

A few quantities are not fixed by the specification, and the bench accepts
their whole range.

* The pending count in a response may be any value that the connection's
  pending count took while the command was in flight.
* The last-cut time is in time base units, whose offset from the bench's
  cycle count is learnt from the first query after a reset or a TIME load.
  The offset must lie within 400 cycles of the expected value, and every
  later query must match it exactly.
* A connection whose profile is rewritten while its events are in the
  pipeline may use the old profile for any number of those events and the
  new one for the rest. The next query must match one such order.
* From the first ``clk`` edge at which ``rst_n`` is low until ``ev_ready``
  rises again, ``ev_ready`` and ``gr_valid`` of every port must be low. The
  run ``resets`` lowers ``rst_n`` in mid-traffic at 5%, 63%, 95% and 37% of
  the ``clk`` period after an edge, and the check also holds from power-up in
  ``reset_sweep``, except at the first edge of the simulation: a register
  whose asynchronous reset starts low sees no falling edge in simulation and
  is reset only by that edge. ``cfg_ready`` lies inside the top, which the
  testbench does not reach, and is gated by the same reset register.
* An APB access whose setup phase falls at one of the first five ``apb_clk``
  edges after ``rst_n`` rises may complete with ``apb_slverr``. The checks
  ``command_after_reset`` (run ``resets``) and ``reset_sweep_first_access``
  (run ``reset_sweep``) fail on ``apb_slverr`` at any later edge, and the first
  access after those five edges must complete normally.

The round-robin pointer is taken as 0 after reset.

Runs
----

Simulated times are from Verilator. Wall times are those of the sign-off
bench check on the project's machine, one core a run, about 20 s for all
eleven runs. The row of ``reconnect`` is from a run at 256 connections of the
bench built with sign-off's simulator options, under load. At 512 connections
the run takes 235 us of simulated time and 20 s. The row of ``stride`` is
from the bench check with release 1.1's
slice, in which the twelve runs took 23.6 s together. Release 1.2 folds
``review_time`` into ``review`` and adds ``ring_edge``, which keeps twelve runs,
the most that sign-off's design check allows.

The runs ``connections``, ``profiles``, ``reconnect`` and ``stride`` clock
APB at 2.9 ns instead of 10 ns, because of their 2,800, 860, 4,360 and 510
commands (8,710 for ``reconnect`` at 512 connections). The crossing
is a four-phase handshake with synchronizers on both sides, so the ratio of
the clocks changes only the latency of an access. Every other run keeps
10 ns.

===============  =============================================================  ========  ======
Run              What it does                                                   Sim time  Wall
===============  =============================================================  ========  ======
``workload``     three connections on every port, sends and acknowledgments     34 us     1.6 s
                 each cycle, backlog changes in bits 21:20, 6,000 cycles of
                 sustained traffic, then a query of every connection and all
                 counters
``resets``       ``rst_n`` alone in mid-traffic at four phases of the ``clk``   44 us     2.2 s
                 cycle with grants queued, APB access during it, a command
                 and an event in the first cycle after it, every ring slot
                 acknowledged after it, then ``apb_rst_n`` alone while a
                 command is being polled
``reset_sweep``  both resets at 40 ns from the simulator's start state, then    22 us     0.9 s
                 ``rst_n``, ``apb_rst_n`` and both in every ``apb_clk`` cycle
                 of one APB write, with an access in the first cycle after
``errors``       format drops, a dropped send and the ring, single and double   34 us     1.5 s
                 errors through inject, case (d), refusals, release of a
                 stuck connection, unlisted addresses, interrupts, writes next
                 to every writable register, counter clear
``config``       queries, setups, a burst of five setups, a teardown and a      38 us     1.8 s
                 profile commit under full-rate traffic, setup followed by an
                 event, acknowledgment to grant latency
``review``       R1, R2, R3, R5, R7, R10, R11, R14, R15 and R16, one port       59 us     2.7 s
                 each, side by side, then from a fresh reset R4: cuts, a TIME
                 load of 5/8 of the range, then congestion
``cases``        cases (a), (b), (c), (e) and (f), one port each, side by side  22 us     1.0 s
``connections``  every connection set up on every port with a window of 64      90 us     4.3 s
                 packets and backlog, so every pending count climbs to 63,
                 then idle returns of 0 to 255 grants and traffic on all 256
                 with ``gr_ready`` toggling and malformed fillers. A port also
                 takes a refused setup, 16 single errors, drops, a double
                 error and a stride, and 32 of its connections a teardown or
                 release with the backlog set, a setup again and windows of
                 three to five packets
``profiles``     all 16 profiles committed twice with complementary values,     72 us     3.2 s
                 profile 15 first. Every port runs a chain of exact round
                 trips on every profile (ceiling, maximum cut, a cut below
                 it, target + 1, target), the profile's own port also a floor
                 chain, with acknowledgments one to three cycles behind their
                 sends. Round trips of 1,200 to 17,800 cycles run on profile
                 15 while all profiles are rewritten, then every profile
                 takes targets of 2\ :sup:`10` to 2\ :sup:`22` with a round
                 trip of 2 cycles on every port
``reconnect``    every connection of port 0 set up with a window of one         119 us    5.8 s
                 packet and backlogged until it holds its one grant, torn
                 down with the backlog set, and its grant returned by a send
                 and an acknowledgment that carry no backlog update. Every
                 connection of ports 1 to 7 takes a double error through
                 inject, which the next backlog event turns into a closing
                 connection, and then a second backlog event. Every
                 connection of every port is set up again with a window of
                 two packets. No grant may follow until a new backlog event,
                 which must then bring exactly two grants a connection
``stride``       strides 2, 4 and 8, each with groups of 2\ :sup:`k` x M        36 us     2.0 s
                 connections (M = 1, 2, 3) and of 13, backlogged and granted
                 in turn, once with free windows and once with windows that
                 hold grants back. Every window is then read back to count
                 its connection's samples (see Sample shares)
``ring_edge``    a port at the top of its stride's coverage with every          59 us     3.3 s
                 acknowledgment at one exact age, strides 1, 2, 4 and 8, one
                 to three connections, ages at the bound and the
                 top-of-range share case, and a late send at each stride,
                 every sample judged by the bench's own send record (see
                 Ring range)
===============  =============================================================  ========  ======

``workload`` prints ``FIGURE events_per_cycle`` (the lowest port's accepted
events per cycle over the sustained window), ``FIGURE cycles`` (the window's
length) and ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``, which
bound the window for the power estimate.

Sample shares
~~~~~~~~~~~~~

The run ``stride`` covers finding D1 of the design review (section Release
1.1). A port with a stride of 2\ :sup:`k` samples one sequence in each group
of 2\ :sup:`k`, and the sampled place must move from group to group, so that
connections granted in turn all get round-trip samples (Sandfly-CCE
specification, section Ring entry).

Each group of connections runs on one port. The bench sets the port's stride
with the port quiet, sets up N connections on profile 12 (target 100,000
cycles, step 1, floor 1.0, ceiling 120.0), sets their backlog while
``gr_ready`` is low, and then lets the port grant 32 x 2\ :sup:`k` packets a
connection. Each grant is sent one or two cycles later and acknowledged with
a count of 1 after a round trip drawn from a range. The port is then drained,
every window of the group is queried, and the port's counters are compared.
Every stride takes these sizes, each once free and once held, 24 groups on
the eight ports, so that each port runs three groups on average:

======  ===============
Stride  N
======  ===============
2       2, 4, 6, 13
4       4, 8, 12, 13
8       8, 16, 24, 13
======  ===============

The two kinds of group differ in window, ``gr_ready`` and round trip:

=====  ============  ===================  ========================  ================
Group  Window        ``gr_ready``         Send to acknowledgment    Grants a cycle
=====  ============  ===================  ========================  ================
free   64 packets    every second cycle   20 to 40 cycles           0.50
held   4 packets     high                 9N to 12N cycles          0.30 to 0.44
=====  ============  ===================  ========================  ================

In a free group every connection stays eligible, so the picker grants them in
strict rotation. Half rate leaves room on the event port for one send and
one acknowledgment a grant. In a held group a connection has at most five
packets out and waits for an acknowledgment before its next grant, so the
headroom holds grants back and the spread of the round trips breaks up the
rotation. The check ``held_grants`` requires fewer than 0.48 grants a cycle
in a held group.

The bench counts samples from the windows. Every round trip is far below the
target and every acknowledgment has a count of 1, so each sample adds one
increase of the update rule and nothing else changes the window. A window of
64 packets grows by 64/65,536 of a packet a sample, and one of 4 packets by
1,024/65,536 at first and a little less as it grows. For each connection the
bench finds the number of increases from the set-up window that comes nearest
to the window read (beat 1 of a query), and takes its acknowledgments from
those accepted at the event port. The query itself is compared with the model
(``window_query``), and so are the counters after each group, among them the
acknowledgments without a sample. In a held group the first sample of a
connection raises its headroom from 4 to 5, so the grant stream also shows the
cycle of that sample.

The share of a connection is its samples over its acknowledgments, times
2\ :sup:`k`, so that 1.0 is a fair share. The check ``sample_share`` fails a
connection with no samples, and one whose share lies outside the bound of its
group:

====================================  ============  ============  ============  ============  ============
Groups                                Bound         Seed 1        Seeds 2 to 5  Strict, 1.1   Strict, 1.2
====================================  ============  ============  ============  ============  ============
free, N = 2\ :sup:`k` x 2\ :sup:`j`   0.85 to 1.15  0.97 to 1.04  0.97 to 1.04  0.97 to 1.03  0.97 to 1.03
free, N = 2\ :sup:`k` x 3             0.30 to 2.10  0.47 to 1.61  0.47 to 1.61  0.44 to 1.75  0.44 to 1.75
free, N = 13                          0.30 to 2.10  0.72 to 1.75  0.72 to 1.75  0.50 to 1.75  0.62 to 1.75
held                                  0.30 to 2.10  0.58 to 1.44  0.59 to 1.51
====================================  ============  ============  ============  ============  ============

The seed columns were measured with release 1.2's slice and model at 256
connections; a free group runs the same rotation with every seed, so seeds 2
to 5 were run for the held groups only. The last two columns are the range
of shares over 32 x 2\ :sup:`k` packets a connection for a strict rotation
of the same sizes, from 32,768 start sequences, under the rule of each
release. Where N is 2\ :sup:`k` x 2\ :sup:`j`, each connection keeps its low
digit and the higher digits run through every value evenly, so the share
settles within 3 % of 1.0. For N = 2\ :sup:`k` x 3 and N = 13 it settles
slowly. Sizes of 2\ :sup:`j` +- 1 settle slower still and are not used. At
stride 8, release 1.2's rule gives 0.28 to 3.22 for N = 7 and 0.22 to 3.72
for N = 9, and release 1.1's went down to 0 for N = 9. A free group runs the
same rotation with every seed, so its shares do not move. The held groups
depend on the drawn round trips and were run with seeds 1 to 5. The bounds
leave a margin of at least 0.1 beyond every share seen and beyond the strict
rotation. You find each group's lowest and highest share and its grant rate
in the log, in a line that starts with ``stride: port``, and the ranges of
the table in the last lines of the run.

On release 1.0's slice, which samples sequences whose low k bits are zero,
the first group (stride 2, two connections) already fails::

    CHECK FAIL window_query: port 1 connection 30 beat 1: expected 004007c0, seen 00400fc0 (at 3847000)
    CHECK FAIL sample_share: port 1 stride 2: connection 30 took 63 samples in 63 acknowledgments, share x 2 = 2.00 outside 0.85 to 1.15 (at 3847000)
    CHECK FAIL window_query: port 1 connection 31 beat 1: expected 00400800, seen 00400000 (at 3922000)
    CHECK FAIL sample_share: port 1 stride 2: connection 31 got no samples in 63 acknowledgments (at 3922000)

Every port starts with a free group. Under held grants a sampling fault moves
the grant stream at the first sample and fills the log with ``grant_stream``
failures, which then follow. The groups of 13 connections pass the share
check on release 1.0 too, because an odd N moves each connection's low digit,
and fail only against the model.

Ring range
~~~~~~~~~~

The run ``ring_edge`` covers finding D5 of the design review (section Release
1.2). It holds a port at the top of its stride's coverage, where the slot of
an acknowledged sequence is about to be written again, and checks that every
sample is the round trip of its own packet (Sandfly-CCE specification,
section Ring entry). It is made at 256 and at 512 connections.

The model keeps its own ring under the specification's rule, so it agrees with
any RTL that follows that rule, sound or not, and cannot be the reference
here. The run's scoreboard therefore records the stage D cycle of every send
by its sequence, takes the sample rule from the sequence and its age alone,
and judges every sample by the round trip of that sequence.

Each case sets the port's stride and opens one to three connections whose
windows add up to the case's number of packets, on a profile of the stride
with a target delay of 256 x 2\ :sup:`k` cycles, a gain of 0, a floor of 1.0
and a ceiling of 4095.0. Every true round trip lies above the target, so a
true sample cuts, which with a gain of 0 leaves the window as it is but is
counted and sets the cut pending. A false short sample instead skips a cut or
clears the pending cut, and its increase raises the headroom, which shows as
an extra grant. The port grants every window at once and the bench sends the
packets at once. It then acknowledges the oldest packet, waits for the grant
that this frees and sends it at once before the next acknowledgment, so that
every acknowledgment has the same age, the number of packets less one. Some
cases first move the sequence counter, with grants returned unused, to a
start where the sampled places of groups 512 apart differ under release
1.1's rule.

For each of 32 acknowledgments the scoreboard expects a sample exactly when
the sequence is sampled and its age is below 512 x 2\ :sup:`k`, and a cut when
its own round trip calls for one under the update rule. It compares both with
the port's counters of acknowledgments without a sample and of cuts, and
fails an extra grant. A query of each connection then gives its window, its
cut-pending bit and the time of its last cut, and the port is drained by
acknowledgments far from the sequence counter, which give no sample.

======  ===================================  =============  ========================
Stride  Connections and windows              Outstanding    Age
======  ===================================  =============  ========================
1       one of 512, one of 513               512, 513       511, 512
2       one of 1,024                         1,024          1,023
2       one of 1,025                         1,025          1,024
2       three in turn (342, 341, 341)        1,024          1,023
4       one of 2,048, one of 2,046           2,048, 2,046   2,047, 2,045
4       two in turn (1,024 each), three in   2,048          2,047
        turn (683, 683, 682)
4       one of 2,049                         2,049          2,048
8       two in turn (2,048 each)             4,096          4,095
8       one of 4,095, one of 4,090           4,095, 4,090   4,094, 4,089
8       three in turn (1,366, 1,365, 1,365   4,096, 4,097   4,095, 4,096
        and 1,366, 1,366, 1,365)
======  ===================================  =============  ========================

Ages of 512 x 2\ :sup:`k` - 1 are the top of the range, where every sampled
sequence must give its sample, and ages of 512 x 2\ :sup:`k` lie just past it,
where none may. Ages of 2,045 and 4,089 are release 1.1's closest rewrites at
strides 4 and 8. One connection cannot reach 4,096 packets, because its
in-flight count and its ceiling stop at 4,095, so the cases of two and three
connections in turn reach the top of the range at stride 8. Under release
1.1's rule the packet that rewrote a slot lies 1 to 2\ :sup:`k` - 1 sequences
short of 512 x 2\ :sup:`k` away, and the distance and N decide whether it is
the same connection's. At stride 2 it lies 1,023 away, which with three
connections in turn is the same connection's, so the sample reads short.
Stride 1 samples every sequence under every release and is the control.

The last port also runs the top-of-range share case of finding D5a. Every
connection of the port is granted in turn at stride 4 with 2,048 packets
outstanding, which is 256 windows of 8 at 256 connections and 512 windows of
4 at 512, and one full turn of 2,048 acknowledgments follows, each at age
2,047. The samples that each connection's window shows must equal the
sampled sequences that it acknowledged, and none may be zero. Under the group
compare of D5a, 384 of the 512 connections would get none.

On release 1.1's slice the run fails (runs/, record 19, Ring range fault).
Its times are added to the table of runs from its first bench check.

Checks
------

The first eight checks are made in every cycle of every run, and every run
compares each command response and counter that it reads. A failure prints
the check's name.

==============================  ================================================  ==================  ===========
Check                           Judges                                            Covers              Run
==============================  ================================================  ==================  ===========
``grant_stream``                grant valid, connection and sequence in every     R1, R2, R7, R14,    all
                                cycle, against the model                          (b), (c)
``ack_to_picker``               no acknowledgment has more than one event queued  R8                  all
                                ahead of it
``ev_ready``                    ``ev_ready`` high except around a command or      configuration       all
                                commit
``command_drain``               ``ev_ready`` falls for every pipeline command     R8                  all
``command_hold``                ``ev_ready`` does not rise and fall again during  R8                  all
                                one command
``pending_range``               no pending count above 63                         (b)                 all
``reset_ports``                 ``ev_ready`` and ``gr_valid`` low at every        R9, D14             all
                                ``clk`` edge with ``rst_n`` low and while the
                                slice initialises
``reset_init``                  ``ev_ready`` rises 128 to 152 cycles after        resets              all
                                ``rst_n``
``query``, ``window_query``     every beat of a query against the model           R5, R11, R15,       all
                                                                                  windows
``counters``                    the eight counters of a port                      counters, R3        all
``throughput``                  1.0 events per cycle on the lowest port           sustained rate      workload
``reset_traffic``               every port offers an event, holds ``gr_ready``    R9                  resets
                                high and has a grant queued at the first edge
                                with ``rst_n`` low
``reset_first_event``           event taken in the first cycle of ``ev_ready``    R9                  resets
                                after ``rst_n``
``apb_during_reset``            ``apb_slverr`` for a read and a write while       R9                  resets
                                ``rst_n`` is low
``command_after_reset``         command written in the first cycle after          R9, D15             resets
                                ``rst_n``, refused only within the first five
                                ``apb_clk`` edges and then repeated at the
                                sixth, answered once the slices are ready
``command_busy``                ``apb_slverr`` for a CMD write while a command    commands            resets
                                is busy
``apb_reset_abandons``          access abandoned by ``apb_rst_n``, next one       R9                  resets
                                normal, command still answered
``reset_ring_empty``,           no acknowledgment of any ring slot finds a        ring                resets
``counters``                    sample after ``rst_n``
``reset_sweep_*``               first access after each reset, register old or    minimum resets      reset_sweep
                                new after an APB reset, profiles and IRQ_STATUS
                                zero after a core reset
``drop_*``                      reserved bits, backlog bits on backlog and idle   formats             errors
                                events, connections 256 and 511, free
                                connections, no ring write by a dropped send
``corrected_*``                 single errors in data, check and parity bits      SEC-DED             errors
                                corrected, counted and written back
``uncorrectable_closes``        double error drops the event, closes the          SEC-DED, (d)        errors
                                connection, counts, raises IRQ
``setup_after_uncorrectable``   setup refused with a grant pending, accepted      (d)                 errors
                                after release
``command_uncorrectable``       query of a double error answered with status 2    SEC-DED             errors
                                and counted
``release_uncorrectable_word``  release of a double error done and not counted    SEC-DED             errors
``setup_busy``,                 refusals of a busy setup, a free teardown, bad    commands            errors
``teardown_free``,              codes, connections 256, 300 and 511
``bad_code``,
``bad_connection``
``release_stuck``,              release of a closing connection whose packets     commands            errors
``events_after_release``        never return, events right after it
``unlisted_address``,           APB map                                           registers           errors
``read_only``
``register_alias``              writes of all ones one address bit away from      registers           errors
                                every writable register change no register,
                                start nothing and load no time
``irq_*``                       IRQ_STATUS bits, write-one-to-clear, ``apb_irq``  registers           errors
                                with IRQ_ENABLE, command done from commands and
                                from a refused commit
``query_in_traffic``            queries of busy connections                       R8                  config
``setup_next_cycle``            event taken in the first cycle after the setup's  R8                  config
                                ``ev_ready`` rise
``setup_burst``                 five setups back to back under traffic            R8                  config
``ack_to_grant``                grant at most 11 cycles after an acknowledgment,  R8, 12-cycle bound  config
                                also right after a command
``time_read``                   TIME within the access window                     time base           config
``r1_line_rate``                a lone connection granted every cycle             R1                  review
``r2_backlogged_only``,         grants only to backlogged connections, pending    R2                  review
``r2_pending_returned``         back to zero after idle
``r3_ring_overrun``             acknowledgments of overwritten entries give no    R3                  review
                                sample and are counted
``r5_window_growth``            a window of 1,000 packets grows by the model's    R5                  review
                                amount
``r7_ready_toggle``             every sequence granted once with ``gr_ready``     R7                  review
                                toggling
``r10_*``                       teardown with packets in flight, setup refused    R10                 review
                                until drained
``r11_ceiling``, ``r11_floor``  ceiling 4095.0 with a saturating sum, floor 1.0   R11                 review
                                under a large cut
``r14_round_robin``             strict rotation over four connections of one      R14                 review
                                group and one outside it
``r15_whole_profile``           profile rewritten twice under traffic             R15                 review
``r16_long_round_trip``         a 20,000-cycle round trip cuts by the model's     R16                 review
                                amount
``r4_*``, ``time_load``         cut, TIME load, the first sample above target     R4                  review
                                cuts, with and without cut pending
``stride_*``                    1,024 outstanding: no samples at stride 1,        (a)                 cases
                                samples and cuts at stride 2
``headroom_one``,               one grant until the send, 63 grants and no more   (b)                 cases
``pending_no_wrap``
``backlog_bits``                bits 21:20 on sends and acknowledgments           (c)                 cases
``late_sends_line_rate``        0.488 grants a cycle with sends 40 cycles after   (e)                 cases
                                their grants
``profile_*_refused``,          profiles and initial windows outside 1.0 to       (f)                 cases
``setup_window_refused``        4095.0 refused
``spread_*``                    setups of all 256 connections on every port,      picker              connections
                                full windows, a refused setup, single and
                                double errors, teardown or release with the
                                backlog set, setup again, stride
``profile_query``,              ceiling, maximum cut, gain, target and step of    profiles            profiles
``profile_registers``,          every profile row on every port, its floor on
``counters``                    its own port, PROFILE_I, in both rounds, and no
                                cut under a target of one bit from 10 to 22
``forward_youngest``            an acknowledgment behind two sends of its slot    ring                profiles
                                takes the youngest entry
``long_round_trip``             round trips of 1,200 to 17,800 cycles, and a      round trip          profiles
                                second acknowledgment before the cut is due
``setup_clears_backlog``        no grant on any port after the setups of its      setup               reconnect
                                closing connections with the backlog set, until
                                a new backlog event
``backlog_after_setup``         exactly the new window's two grants a connection  setup               reconnect
                                after that event
``reconnect_*``                 one grant a connection of port 0 before the       setup               reconnect
                                teardowns, every connection closing with the
                                backlog set and nothing pending before the
                                second setups, queries of connections 0 and 255
                                of port 0 and 255 of port 7 with backlog 0
``sample_share``                every acknowledged connection has samples, at a   D1                  stride
                                share within the bound of its group
``held_grants``                 fewer than 0.48 grants a cycle in a held group    D1                  stride
``ring_edge``                   every sample the round trip of its own packet,    D5, D5a, D5b        ring_edge
                                none at an age of 512 x 2\ :sup:`k` or more,
                                one grant for each acknowledgment, and each
                                connection's samples in the top-of-range case
``ring_late_send``              after a send of sequence ``s`` reported late, by  D13                 ring_edge
                                its own or another connection, the
                                acknowledgment of ``s`` + 512 x 2\ :sup:`k`
                                takes its own round trip and cuts, and the late
                                packet's acknowledgment counts without a
                                sample
==============================  ================================================  ==================  ===========

Findings R6, R12, R13 and R17 to R19 are covered by runs of the flow, not by
the testbench.

Limits
------

A round trip above 2\ :sup:`20` cycles is not simulated, because it would
take more than a million cycles. R16 uses 20,000 cycles and the long round
trips of ``profiles`` reach 17,800 cycles, which exercises the difference up
to bit 14. Round trips that span a TIME load are undefined, so
the R4 run keeps no sampled packet across the load. An event that meets an
injected error while another event on the same connection is still in the
pipeline is left out, because the specification does not fix whether its
error is counted.

The run ``stride`` sets strides 2, 4 and 8 only. Stride 1 (k = 0), which
samples every sequence, is the reset value that the other runs mostly use,
and the control case of ``ring_edge``.
The share check counts a
connection's samples but cannot tell which sequences gave them, so a rule
that samples another place of each group, still one a group, keeps the
shares. Such a fault is caught only against the model, by the windows, by
the count of acknowledgments without a sample and, under held grants, by the
grant stream. A strict rotation over 2\ :sup:`j` +- 1 connections keeps a
connection's share far from 1.0 over 32 x 2\ :sup:`k` packets, and on release
1.1 left one without a sample for hundreds of packets (N = 9 at stride 8 over
256 packets), so such sizes are not used.

A teardown and a second setup with the backlog set cost two commands a
connection, so ``connections`` takes 32 connections a port through them,
which is every connection number on some port. ``reconnect`` takes every
connection of port 0 through them. On ports 1 to 7 it closes every connection
with a double error instead, one command where a setup and a teardown take
two, so that every connection of every slice meets a setup with its backlog
bit set. The floor chain of
``profiles`` needs a query of its own and runs only on the profile's own
port.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic at each level, and counts one as caught when some run fails or
hangs. The slice-level check places its mutants in ``dut.u_slice0``. At the
top a mutant sits in one instance, so a fault in one slice's picker or
profile table is only caught by a run that uses that connection or profile on
that slice's own port. The runs ``connections`` and ``profiles`` were added
for the survivors of the first eight runs, which sat in picker fields and
profile rows that no run used, in round trips taken from a send still in the
pipeline, in ports that saw no refused setup or ``gr_ready`` gap, and in the
register map. ``reconnect`` was added for the top's survivor of ten runs.

=====  ==============  ====  ========  ========  ========
Level  Draw            Bar   8 runs    10 runs   11 runs
=====  ==============  ====  ========  ========  ========
slice  all modules     85 %  17 of 30  29 of 30  29 of 30
slice  control logic   70 %  8 of 20   18 of 20  18 of 20
top    all modules     85 %  24 of 30  30 of 30  30 of 30
top    control logic   70 %  8 of 20   19 of 20  20 of 20
=====  ==============  ====  ========  ========  ========

The column of 11 runs is the mutation check of commit 0eebf91 at both levels
(``signoff run signoff/cce_slice.toml --only mutants`` and the same for
``cce_top``, default draw). The slice's figures of 10 runs were repeated at
commit 3718b66 with the same result.

The table lists the four survivors of ten runs in the default draws. The
top's mutant 108 is now caught by ``reconnect``, whose ``grant_stream`` check
fails in the first cycles after the second setup of connection 174, and whose
``setup_clears_backlog`` check fails too. The slice's three can change no port, so no
test can catch them, and the reasons below name the signals and cycles that
you can check against the RTL.

=========  ==================================================  =========================
Mutant     Change                                              Verdict
=========  ==================================================  =========================
slice 24   ``u_picker.last_connection`` resets to 191 instead  survives, reason below
           of 255 (bit 6 of the reset value inverted)
slice 97   ring SRAM 1 read enable ``read_enable &&            survives, reason below
           read_slot[8]`` becomes ``read_slot[8]``
slice 102  ring SRAM 0 read enable ``read_enable &&            survives, reason below
           !read_slot[8]`` becomes ``read_enable``
top 108    ``update_clear`` stuck at 0 for the backlog bit of  caught by ``reconnect``
           connection 174 in slice 0
=========  ==================================================  =========================

Slice 24
~~~~~~~~

The round-robin pointer ``last_connection`` of ``cce_grant_picker``
(``rtl/cce_grant_picker.sv``) is read only by the stage 2 search, and the
search grants nothing while every bit of ``eligible`` is 0. ``rst`` clears
``eligible``, ``connection_open``, ``backlog``, ``pending`` and ``headroom``,
so after reset no connection has room. Until the first grant, ``granted`` is
0 for every connection, so ``eligible`` in cycle t + 1 equals ``room`` in
cycle t, and the fields of a connection change only at an edge where
``update_valid`` is high and ``update_connection`` names it. That is one
connection an edge, so ``room`` gains at most one connection an edge. The
first cycle in which ``eligible`` is not zero therefore holds exactly one
eligible connection. The output queue has taken no push since reset, so
``queue_full`` is 0, ``grant_valid`` is 1, and the search returns that
connection wherever the pointer stands (through ``choose_after`` when it lies
after the pointer, through ``choose_wrap`` otherwise). ``granted_connection``,
``grant`` and ``next_sequence`` are the same as without the mutant, and from
that edge on ``last_connection`` holds the granted connection in both designs.
Before it, ``grant`` and ``grant_valid`` are 0 in both. Every other register
of the slice is therefore equal in every cycle, ``last_connection`` too from
the first grant on, and no port can differ. A reset during traffic clears the
same registers, so the argument starts again after it.

Slice 97 and 102
~~~~~~~~~~~~~~~~

Each ring SRAM ``r`` of ``cce_timestamp_ring``
(``rtl/cce_timestamp_ring.sv``) is read when ``read_enable && (read_slot[8]
== r)``. Mutant 97 reads SRAM 1 whenever ``read_slot[8]`` is 1, and mutant
102 reads SRAM 0 on every ``read_enable``. Both only add reads: wherever the
original enable of an SRAM is 1, the mutated one is 1 too, at the same
address ``read_slot[7:1]``, and the write ports are unchanged. The SRAM
outputs (``ring_data``)
are used only through ``ring_data[read_select[1]]``, which is loaded into
``read_entry`` only when ``capture`` is 1, and ``read_entry`` is the ring's
only output.

In ``cce_slice`` (``rtl/cce_slice.sv``) ``capture`` in cycle t + 1 is
``stage_valid[STAGE_R] && stage_info[STAGE_R].reads_state &&
stage_probe[STAGE_R]``. Its last two terms are the registered
``d_info.reads_state`` and ``d_probe`` of cycle t, whose AND is the ring's
``read_enable`` in cycle t.
``read_select[1]`` in cycle t + 1 is ``read_slot[8]`` of cycle t. Every
capture thus takes the word that the selected SRAM read, by its original
enable, at the edge just before, from the same address and the same contents
in both designs. The SRAM model returns the old word when that address is
written at the same edge, in both designs alike. An extra read changes what
an SRAM outputs only until its next read, and no capture can take that value,
because every capture of SRAM ``r`` follows a read of ``r`` by its original
enable at the edge before. By induction over the cycles, ``read_entry``, the
contents of both SRAMs and every register of the slice other than the mutated
SRAM's read output are equal in both designs in every cycle, and no port can
differ.

Derivative
~~~~~~~~~~

The derivative's slice draws the same two ring mutants as mutants 95 and 106
(SRAM 1's enable stuck at ``read_slot[8]``, SRAM 0's at ``read_enable``).
``cce_timestamp_ring`` has no parameter that depends on the connection count,
and ``capture``, ``read_select`` and ``read_entry`` are formed in
``cce_slice`` as above, so the argument of mutants 97 and 102 holds word for
word at 512 connections and no port can see them.

The derivative's top drew a mutant of the same kind as the top's mutant 108,
the setup's clear of one connection's backlog bit removed, in a slice other
than slice 0, where ``reconnect`` then looked. ``reconnect`` now takes every
connection of every port through a setup that meets a set backlog bit, and
fails on each hand-made copy of that mutant: connections 0, 255, 256 and 511
in every slice, connection 300 in slice 5 and 511 in slice 7 at 512
connections, and connections 17 and 255 in slices 5 and 7 at 256, each first
with ``grant_stream`` on the port of the mutated slice and then with
``setup_clears_backlog``.

Sampling rule
~~~~~~~~~~~~~

The sampling rule of release 1.1 was mutated by hand in a copy of
``rtl/cce_slice.sv`` (stage D, the digit XOR and the stride select), and the
run ``stride`` was repeated on each copy. Every one fails:

=======================================  ==============================================  ==================
Change                                   Effect                                          First failure
=======================================  ==============================================  ==================
release 1.0's rule (low k bits zero)     a connection keeps one low digit                ``sample_share``
k = 2 digit of bits 3:2 inverted         another place of each group, shares kept        ``window_query``
k = 3 digit of bits 8:6 tied to zero     another place in 7 of 8 groups                  ``grant_stream``
k = 2 and k = 3 cases swapped            one in 8 sampled at stride 4, one in 4 at 8     ``grant_stream``
k = 1 parity without bit 0               both or neither of each pair                    ``sample_share``
k = 1 select inverted (odd parity)       the other sequence of each pair                 ``window_query``
=======================================  ==============================================  ==================

The ``sample_share`` failures name a connection with no samples in the first
group (stride 2, two connections). The ``window_query`` failures are windows
that differ from the model's although every share stays in its bound, and
the ``grant_stream`` failures come from the first held group at stride 8.
The sign-off mutation check was not repeated with twelve runs. These copies
were made of release 1.1's rule.

Release 1.2's rule was mutated the same way, in copies of the fixed
``rtl/cce_slice.sv``, and ``ring_edge`` and ``stride`` were repeated on each
at 256 connections. ``ring_edge`` fails on every copy:

=======================================  =====================================  ==================
Change                                   ``ring_edge``                          ``stride``
=======================================  =====================================  ==================
k = 3 digits over all 23 bits again      fails (a sequence loses its sample)    fails
k = 1 parity over 9 bits                 fails (an extra sample)                fails
k = 2 last digit takes bit 11            fails                                  fails
k = 3 digits over 11 bits                fails (an extra sample)                fails
slot taken as ``s >> (k - 1)``           fails (a sequence loses its sample)    passes
range check accepting age 512 x 2^k      fails (an extra sample at the bound)   passes
=======================================  =====================================  ==================

Two of the six pass ``stride``, which never sets an exact age at the bound,
and only ``ring_edge`` sees them.

512-connection derivative
-------------------------

The derivative is checked by the same testbench and model at 512
connections. Two macros select it. ``CONNECTIONS`` sets the connection
count of the model (256 by default), and ``CCE_TOP`` names the level that the
bench places as ``dut`` (``cce_top`` by default). Compile the two level
modules that make writes into ``build/derivative/rtl/`` in place of
``rtl/cce_slice.sv`` and ``rtl/cce_top.sv``, and define both macros. For
example::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module cce_tb \
        -DCONNECTIONS=512 -DCCE_TOP=cce_top_512 -f files.f
    obj_dir/Vcce_tb +test=workload

Runs at 512
~~~~~~~~~~~

All runs of section Runs are made at 512 connections, with the checks of
section Checks. The runs that span the connections take all 512, and
connection 511 is set up, carries traffic and is torn down. ``connections``
takes the top 32 connections of the share of each port through teardown and a
second setup, which on port 7 are 480 to 511, and ``reconnect`` takes all 512
connections of port 0. The cases that release 1.x drops or refuses as out of
range are valid at 512. ``errors`` sets up connection 511, whose event is then
applied instead of dropped, and its commands to connections 256, 300 and 511
must be carried out (check ``high_connection`` in place of
``bad_connection``). ``config`` also measures acknowledgment to grant on
connection 511, in the last group of the picker, so that ``ack_to_grant``
holds the 12-cycle bound for the wider picker. ``workload`` gives the sign-off
figure ``bench_events_per_cycle`` at 512, whose goal is at least 1.0.

The 512-connection stride run covers finding D2 of the design review. It is
the run ``stride`` with ``+outstanding=2048``. Before its groups, port 7 opens
all 512 connections at the smallest stride whose ring covers 2,048 packets,
which is stride 4, each with a window of 3.0 + 1/65,536 packets, so that its
headroom rounds up to four. It grants at half rate in strict rotation with a
fixed round trip, so that 2,048 packets are outstanding, and counts each
connection's samples while they are. The last window is then drained by one
acknowledgment far from the sequence counter, which gives no sample, so that
only samples taken with 2,048 packets outstanding count. The check
``ring_coverage`` fails the run when the port never held 2,048 packets
outstanding, when a connection got no sample, or when a share lies outside
0.85 to 1.15 of the fair share. Port 7's stride groups then run as at 256
connections. In the committed run every connection's share was 1.00 (1,024
samples at 0.483 grants a cycle). Set to stride 1 in a scratch copy, the check
failed on all 512 connections (``connection 0 got no samples in 8
acknowledgments``); a first version without the drain had passed that input,
because the last window's acknowledgments gave each connection one sample.

At 512 connections ``connections`` also sends two repeated backlog events to
each connection during its lone climb, tears one connection a port down while
every window is full with its events interleaved among the others', and sets
it up again, for mutants of the picker's pending, backlog and open updates.
The twelve runs take 54 to 57 s of processor time together at 512 connections
(23.7 s at 256), over the 40 s that keeps the netlist and mutant runs short,
because the picker's loop over 512 connections makes every cycle about 1.8
times slower and the connection sweeps twice as long.

Open at 512: one control mutant survives at the top, a setup that does not
clear the backlog bit of a connection that only the second setup of
``connections`` would reach (slice 3, connection 353). Catching it needs a
second setup of every connection of every port, about 8,200 more commands and
20 s more of bench. Three branches cannot be reached when no connection is out
of range (``cce_config_port.sv`` line 109 and two else arms in
``cce_grant_picker.sv``), and coverage passes without them.

Project checks
~~~~~~~~~~~~~~

The project's checks of release 1.x run on the derivative, with one more, the
count of banned instances:

================  =====================================================================
Check             Holds
================  =====================================================================
flat timing       both modes at both corners across the hierarchy, with the crossing
                  load by the scaled rules, to all flip-flops and the 160 SRAM clock
                  pins
cells             placed and routed cells of each level against its plan, SLVT share
                  at most 32%
IR sum            slice and top drops together within 2.5%
scan shift        shift through all chains of both levels
four-state run    control outputs of ``cce_top_512`` after its resets, from X
banned count      banned instances of both levels, zero
================  =====================================================================

CI and sign-off
~~~~~~~~~~~~~~~

=================  ================================================================
Where              What runs for the derivative
=================  ================================================================
CI                 lock, design, bench, coverage and mutants of both levels at 512,
                   the slice through placement with its floorplan check
                   and the equivalence of that netlist, early sign-off of
                   both levels, and the top through placement with its
                   floorplan check
``make signoff``   both levels to GDS, full sign-off of ``cce_slice_512`` and
                   ``cce_top_512``, and the checks above
=================  ================================================================

The mutation check at 512 places the mutants of the slice in ``dut.u_slice0``
of ``cce_top_512``, as at 256. Findings D3, D6, D8, D9, D11 and D12 are
covered by the flow, the project checks and CI, not by the testbench. Which
tool runs each step is given in ``tools/README.rst``.