Late sends and reset edges: tests on release 1.3's RTL
=======================================================

Two faults of release 1.3's RTL were found by reading the ring and reset
logic against the specification, and three checks were found weaker than
the requirements (Sandfly-CCE design review, D13 to D15). A test was written
for each into the project's own testbench first, and run on release 1.3's
RTL and on the mended RTL (runs 81 and 82).

Late send
---------

Stage D let every sampled send write its ring slot, with no range condition,
while an acknowledgment reads the slot only when its sequence is among the
last 512 x 2^k granted. A send reported after its sequence had left that
range wrote the slot of the sequence 512 x 2^k after it. The new
``ring_late_send`` case of ``test=ring_edge`` grants X sequence ``s`` and
holds it, grants 512 x 2^k more on other connections, grants X the sequence
``s`` + 512 x 2^k, sends that, sends ``s`` 1,000 cycles later and
acknowledges the newer sequence 10 cycles after that (and 2 cycles after, for
the ring's forwarding path), at strides 1 to 8, with X itself and with
another connection as the late sender. It judges the acknowledgment by the
bench's own record of send times, not by the model, whose old ring rule
agreed with the RTL here.

On release 1.3's RTL at 256 connections all 20 ``ring_late_send`` checks
fail, for example::

    CHECK FAIL ring_late_send: late send, stride 8, same connection, acknowledgment 10 cycles
      after it: sequence 9319 of connection 10: expected a cut for its own round trip of 1010
      cycles above the target 400, seen none, so the sample read at most 400 cycles
      (connection 10 sent sequence 5223 of slot 140 10 cycles before the acknowledgment)

together with 30 ``window_query`` and 15 ``counters`` checks that follow from
them. With a scratch copy of the model that follows the old rule only
``ring_late_send`` fails, so the case does not rest on the model.

Reset edges
-----------

The reset reached the slices' handshake gating through two plain registers
(the top's and the slice's), and the bench's reset check began at the third
edge. It now begins at the first, and ``test=resets`` lowers ``rst_n`` in
mid-traffic at 5%, 63%, 95% and 37% of the period after an edge, with every
port offering an event, ``gr_ready`` high and a grant queued
(``reset_traffic``). On release 1.3's RTL ``resets`` fails 9 checks, every
port handing over at edges 1 and 2 of each of the four resets::

    CHECK FAIL reset_ports: ports 7 to 0: ev_ready 11111111 gr_valid 11111111 at clk edge 1
      with rst_n low (ev_valid 11111111 gr_ready 11111111)

and ``reset_sweep``, from the simulator's start state, fails 41
(``ev_ready xxxxxxxx gr_valid xxxxxxxx at clk edge 2``). The first edge of a
simulation is not judged: a register whose asynchronous reset starts low
sees no falling edge there.

First access after rst_n
------------------------

``command_after_reset`` and ``reset_sweep_first_access`` now accept a refused
first access only when its setup phase falls within the first five
``apb_clk`` edges after ``rst_n`` rises, and repeat it at the sixth, where it
must complete normally. They pass on both RTLs (refused at edge 2, completed
at edge 6) and fail on a copy of the access port whose 16-cycle hold is raised
to 64::

    CHECK FAIL command_after_reset: first CMD write after rst_n: access to 020 repeated with its
      setup phase at apb_clk edge 6 after rst_n rose: completed 1 slverr 1

After the mend
--------------

With the send's ring write held to the range and both reset registers
asserted asynchronously, every check passes: ``ring_edge``, ``resets`` and
``reset_sweep`` at 256 and 512 connections, and all twelve runs at 256, in
33.3 s of processor time against 32.6 s before (sign-off's build of the
bench, one run at a time on a loaded machine). ``resets`` grew from 37 to
44 us of simulated time.

Not covered
-----------

* ``cfg_ready`` is not checked: it lies inside the top, which the testbench
  does not reach.
* The APB edge is counted where the bench presents the setup phase, so the
  window check can be one edge lenient. After both resets together no first
  access was refused, so the window is exercised after a core reset alone.
* Each late-send case has one timing, on an otherwise idle port.
