Integration notes
=================

``cce_top`` is a hard block with eight port interfaces on its north and south
edges, an APB slave and the clocks on its west edge, and a power mesh on M8
and M9. This note gives what you need to place it in the accelerator and to
drive it from software.

Clocks
------

``clk`` is the core clock, 800 MHz, from the same root as the eight port
engines. ``apb_clk`` is 100 MHz and asynchronous to ``clk``. In scan shift
both run at 100 MHz with ``scan_en`` high. The block's clock tree runs from the
west pin to the middle of the central channel and splits into an H to the
eight slice clock pins. Insertion delay from the ``clk`` pin to every flip-flop
and SRAM clock pin is at most 600 ps at the slow corner, and skew across the
hierarchy at most 100 ps.

Port timing
-----------

The event and grant interfaces are timed against the mean clock arrival at
the block's registers:

==============================  =====================  ==========================
Ports                           Budget outside         Clock
==============================  =====================  ==========================
``evP_valid``, ``evP_data``,    550 ps input delay     ``clk``
``grP_ready``
``evP_ready``, ``grP_valid``,   500 ps output delay    ``clk``
``grP_data``
``apb_*``                       4.5 ns each way        ``apb_clk``
==============================  =====================  ==========================

The port engines launch and capture these interfaces from the same root
through trees of 600 ps at the slow corner. Where the block's mean insertion
delay is below that, the real input margin is smaller than the budget says.
The project's flat-timing script therefore also times the ports against a
virtual clock whose latency is the engines' tree delay at each corner (600 ps
at the slow corner, scaled at the fast corner by the ratio of the block's own
slow and fast insertion delays).

Inside ``cce_top`` the slice's own budgets are 650 ps for event inputs and
``gr_ready``, 600 ps for grant outputs and ``ev_ready``, allowing 100 ps for
the top's buffer and wire, and half a period each way on the ``cfg_``,
``rsp_``, ``time_`` and ``stat_`` buses, which are registered on both sides.

Resets
------

Hold ``rst_n`` low for at least 40 ns and ``apb_rst_n`` low for at least
40 ns, with both clocks running. Either can be asserted alone at any time.
After ``rst_n`` rises, each slice initializes its memories in 128 cycles and
then raises ``evP_ready``. Until then, and while ``rst_n`` is low, no event or
grant is transferred, and APB accesses to the core domain complete with
``apb_slverr``.

Software
--------

After reset, every profile is invalid and every connection is free. A
typical start is:

#. Write PROF_TARGET, PROF_GAINS, PROF_FLOOR and PROF_CEILING, then
   PROF_COMMIT with the profile's index, and wait for STATUS bit 0 to clear.
   Repeat for each profile in use.
#. For each port that will keep more than 512 packets outstanding, issue a
   port control command with a sample stride that covers them.
#. Set up each connection with CMD_DATA0 (initial window), CMD_DATA1
   (profile) and CMD (setup, port, connection), and check the status in
   STATUS bits 2:1.
#. The scheduler then reports backlog, sends and acknowledgments on
   ``evP_`` and takes grants on ``grP_``.

To close a connection, tear it down, wait until a query shows nothing in
flight and no pending grants, and only then set it up again. A connection
that cannot drain (an uncorrectable error, or a failed peer) is freed with the
release command once its scheduler has stopped reporting events for it.

Power
-----

A slice's abstract leaves M6 open between its supply straps, and the top's
signals cross the slices there and on M7, at right angles to the slices' M5
wires. Neither level's extraction sees the other's wires where they cross, so
the crossing capacitance is in no timing view. In the routed top of run 14
of the run table, 855 nets cross slices with 19.5 mm of M6 and 5.3 mm of M7,
about 1% of the M6 tracks over the slices.

The top's M8 and M9 mesh feeds every slice's M6 straps through via stacks,
densest over the SRAM columns, which draw most of the current (5 mW per SRAM
is assumed). Bumps are expected at one VDD and one VSS in every 40 x 40 um.
The static IR-drop limit of 2.5% of the supply is shared as 0.6% inside the
slice and 1.9% in the top.
