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
grant is transferred. The reset reaches the slices' ports asynchronously,
through the core reset synchronizer, the top's reset register and the slice's
own, so the ports fall within that path's propagation delay after ``rst_n``
falls. The constraints time the release of those registers, not the
assertion. APB accesses complete with ``apb_slverr`` and have no
effect while ``rst_n`` is low, and can do so when their setup phase falls at
one of the first five ``apb_clk`` edges after ``rst_n`` rises. Every access
that starts later completes normally, also during the initialization, and a
command or profile commit written then waits for the slices (STATUS bit 3
shows when all are ready).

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

Crossing between the levels
---------------------------

A slice's abstract leaves M6 open between its supply straps, and the top's
signals cross the slices there and on M7. Neither level's extraction sees the
other's wires where they cross, so that capacitance is in no timing view of
either level. The flat-timing script measures it from both routed layouts
(``scripts/crossing_load.py``): every top wire on M6 or M7 over a slice is
paired with the slice's M4, M5 and M6 shapes under or beside it, each lower
track counts as its share of a full plane in the kit's extraction rules, and
the sum is added to the nets of both levels, spread over their load pins.
No shielding by the layers between is credited, so the figure is an upper
bound. The flat check keeps this load at both corners, with the update's
scaled rules for the ECO layouts.

Power
-----

The top's M8 and M9 mesh feeds every slice's M6 straps through via stacks,
densest over the SRAM columns, which draw most of the current (5 mW per SRAM
is assumed). Bumps are expected at one VDD and one VSS in every 40 x 40 um.
The static IR-drop limit of 2.5% of the supply is shared as 0.6% inside the
slice and 1.9% in the top.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff``:
release 1.4 in ``eco4`` (and ``512_eco`` for the derivative), release 1.2 in
``eco3``, release 1.1 in ``eco2``, and release 1.0's frozen layouts and late
kit update in ``frozen`` and ``eco``. Integrate release 1.4. The
abstracts and timing models are also committed in ``views/``, and sign-off
compares them with every rebuild. The abstracts of releases 1.1 to 1.4 equal
those of the late kit update, since their ECOs keep every pin and the
outline.

======================================  ================================================  ==============================================
View                                    How it is made                                    What it is checked against
======================================  ================================================  ==============================================
``LEVEL.gds``                           The routed DEF streamed with the kit's cell       Sign-off's DRC and LVS of that level
                                        layouts (the SRAMs stay abstracts, and the
                                        top holds the slices' GDS)
``LEVEL.lef``                           Abstract of the routed database. The slice's      The top's routing and sign-off, which
                                        blocks M1 to M5 and only its straps on M6         read it, and the committed copy (``rebuilt``)
``LEVEL_SS.lib``, ``_TT``, ``_FF``      Timing model of the routed database with its      The top's sign-off reads the slice's
                                        extraction, one corner a session, from the        models, and the flat check times the same
                                        functional constraints without driving cells      paths through the slice's own netlist,
                                                                                          and the committed copy (``rebuilt``)
``LEVEL.v``                             Netlist of the routed database without taps       Sign-off's equivalence of the level
                                        and fill
``LEVEL_SS.spef``, ``_TT``, ``_FF``     Extraction of the routed database. The kit has    Sign-off's own extraction (``parasitics``)
                                        one set of rules, so the three files are one
                                        extraction (the ECO's with the scaled rules)
``LEVEL_func.sdc``, ``_shift.sdc``      Each mode's constraints written back with the     Sign-off's ``sdc`` and ``constrained``
                                        port delays resolved on the built tree            checks of the source constraints
======================================  ================================================  ==============================================

Paths that run through the SRAMs rest on their typical-only Liberty view, so
the slice's models at SS and FF, and the top's, are estimates on those
paths. The top's models hold the slices as their own Liberty models, not
flat.

Changes after hand-off
----------------------

Release 1.1 changes the round-trip sampling under a sample stride (finding D1
of the design review) in the slice alone. It was made as a functional ECO on
the late kit update's routed databases: 89 cells were added and 34 removed in
the slice, each placed near the pins it drives and reads, only their nets
were routed again, and every other cell, the pins, the SRAMs and the clock
tree stayed where they were. The top's layout is unchanged and was timed again
with the new slice models. For software, the only change is which sequence
of each stride group gives a delay sample (Sandfly-CCE interface, section
Slice ports).

Release 1.2 changes the sampling rule again (finding D5 of the design
review), in the slice's stage D. Under release 1.1's rule a port near the top
of its stride's coverage (1,024 packets outstanding at stride 2, 2,046 to
2,048 at stride 4, 4,090 to 4,096 at stride 8) could take a round trip from a
later packet of the same connection, which reads short. It was made as a functional ECO on release 1.1's routed databases by the
same method: 47 cells were added and 58 removed in the slice, and the top's
layout is again unchanged. For software, again only the sampled sequence of
each stride group changes. The stride table, the
stride-change rule and the counters stay as they are, and the range check is
now exact up to 512 x 2^k packets outstanding (Sandfly-CCE specification,
section Ring entry).

Release 1.4 mends the ring write of a send reported after its sequence has
left the last 512 x 2^k granted (finding D13 of the design review), which
otherwise rewrote the slot of the packet 512 x 2^k later, and asserts the
slices' reset registers asynchronously, so that no port hands over at any
``clk`` edge while ``rst_n`` is low (D14). For software nothing changes but
that a send reported that late gives no delay sample, and its acknowledgment
counts in ``stat_events`` bit 2. It was made as a functional ECO on release
1.3's routed databases at both connection counts.

The design holds no spare cells, so no ECO of it can be metal-only: a change
of logic adds cells on the base layers, and the masks of every layer that
the new cells and their wires reach change with it.

512-connection derivative
-------------------------

``cce_top_512`` is the same engine built for 512 connections a port, with
eight ``cce_slice_512`` slices. Its ports, clocks, resets, port budgets,
register map and software sequence are those of ``cce_top`` above, and
connection numbers run from 0 to 511 on each port. Its pins stand where the
top's do, on a larger die: the port groups on the north and south edges over
their slices, the clock, resets, APB and scan ports on the west edge. The
README's section on the derivative gives its sign-off state and open items.
The derivative is released in release 1.4, with its mend.
``make views`` writes its hand-off views into ``build/handoff/512_eco``
(GDS, LEF abstract, Liberty at SS, TT and FF, netlist, parasitics by corner
and constraints by mode), and the abstracts and Liberty models are committed
in ``views/512_eco``; release 1.3's, before the mend, are in ``512``.

=============================  ==================================  ====================================
Figure                         ``cce_top``, release 1.4            ``cce_top_512``
=============================  ==================================  ====================================
Connections a port             256                                 512
Slice die                      112.428 x 150.930 um (16,969 um2)   141.102 x 189.810 um (26,782.6 um2)
Top die                        520.236 x 332.100 um (172,770 um2)  634.446 x 409.860 um (260,034 um2)
SRAMs                          48, six a slice                     80, ten a slice
SRAM clock pins                96                                  160
SRAM power at 5 mW each        240 mW                              400 mW
Spare cells                    none                                45 groups a slice, 60 in the top
Spare flip-flops               none                                90 a slice, 80 in the top
Clock pin latency, SS          see ``views/eco4``                  446 to 504 ps (min to max tree path)
Clock pin latency, FF          see ``views/eco4``                  304 to 354 ps
Kit                            late kit update by ECO              late kit update from synthesis
=============================  ==================================  ====================================

The SRAM power rests on the same assumption of 5 mW a SRAM as release 1.x, and
the IR-drop limits are those of release 1.x. The clock limits are also the
same (600 ps of insertion delay and 100 ps of skew at the slow corner), but
the split between the levels differs. The top's trunk runs on M6 and M7 and
reaches the slice clock pins in about 315 ps routed, the root delay lifted
after routing, and the slice's tree takes 181 to 232 ps by its Liberty model
at SS (Sandfly-CCE specification, section Clock split). The top's own registers take their clock through a
branch of the trunk's make-up, so that they stay balanced with the slices at
every corner.

A port with 512 connections fills the 512 entries of the ring at a window of
one packet a connection. In step 2 of the typical start, set the stride from
the packets that the port can have outstanding, by the table in the
Sandfly-CCE specification, section Sample stride at 512 connections.

The latencies are those of the top's Liberty model for a clock slew of 0 to
20 ps at the pin, from the clock pin to the earliest and the latest register
of the top and the slices.

The derivative holds groups of spare cells at both levels, each with a tie
cell that holds its inputs low (Sandfly-CCE specification, section Spare
cells). A change of combinational logic can then be made in the metal and via
layers alone: the spare gates near the change are cut from their tie net and
wired into the logic, and the base layers stay as they are. Each group with
room also holds two spare flip-flops whose clock pins are already on the
clock tree, so a change that needs up to two registers in one place is made
the same way, with D cut from the tie net. A register with a reset, or more
registers in one place than the groups near it hold, still needs the base
layers.
