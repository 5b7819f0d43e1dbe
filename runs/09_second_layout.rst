Slice power grid, routing over the slices and the top's timing ECO
==================================================================

The slice's IR drop was the last open item of its own sign-off (IR drop
record). This record follows the grid change through both levels, the
routing capacity that the top lacked for it, and the repairs that the new
layouts then needed. Every layout here was made at eight threads, with the
RTL of the freeze (commit 287a310) unchanged.

Slice grid
----------

The drop map of the slice's sign-off run (commit a9e0ad0 layout) had two
kinds of hot spot:

* the three SRAMs of the west column at 4.5 mV on VDD (the east ones 3.0 mV).
  The core's M5 straps, 5.4 um apart, put two VSS straps but only one VDD
  strap over the west column's 8.36 um;
* leaf clock buffers at the row ends beside the west column, 5.2 mV on VSS,
  3.5 um of rails away from the nearest VSS strap, the strap at the column's
  edge being cut by the SRAM halo.

The new grid (commit bb1ae83) has M5 straps 2.7 um apart, M5 straps 1.08 um
apart over each SRAM in a macro grid that joins its M4 supply bars, and M6
straps 0.544 um wide. Sign-off's power and IR checks on the resulting slice
(same sources, the top's M6 to M7 via sites)::

    drop/VDD: 0.18557 % (at most 0.6), 1.3 mV at clkbuf_5_14__f_clk (11.124, 124.47)
    drop/VSS: 0.30386 % (at most 0.6), 2.13 mV at clkbuf_5_0__f_clk (10.989, 55.62)

That run was on the first layout with the new grid. The sign-off run of the
final slice is in the table below.

The top's central channel
-------------------------

Every slice change moves the slice's timing views, and with them the top's
synthesis and placement. With the new slice the top's global routing failed
in the central channel::

    [WARNING GRT-9012] ... up to 133% near (133.4, 158.5) um ... 117 gcell edges short of free tracks
    [ERROR GRT-0116] Global routing finished with congestion.

All the overflow lay between x = 110 and 140 um, across the whole height of
the channel, where the buses to and from the six slices further east pass
slice 0 and slice 4's own pins. A count of the placed nets that span x = 130
um gave about 580, against about 26 horizontal tracks a gcell edge over the
channel's 21 gcell rows: about 240 of them buffered long wires, the rest
configuration data, response data, time and counter pulses.

Trials, each judged at global routing on the same slice:

=======================================================  ===============================  =====================
Change                                                   Global route                     Detailed route
=======================================================  ===============================  =====================
none                                                     117 edges short                  not run
rails joined to M7 at every second strap in the channel  8 edges short                    not run
the same, every fourth strap                             12 edges short, at a kept strap  not run
every second strap, staggered from rail to rail          0                                1 short after 22 min
slice abstract open on M6 (kept)                         0                                0 markers, 7 passes
=======================================================  ===============================  =====================

The thinned rail stacks gained tracks but left walls at the kept straps, and
each step of thinning lengthened the rails that feed the channel's clock
buffers. The slice has no signal on M6, only its supply straps, so its
abstract now blocks M6 only at the straps (commit 7a1ece4), and the longer
buses run over the slices on M6. In the routed top 855 nets cross the slices,
with 19.5 mm of M6 and 5.3 mm of M7 over them, about 1% of the M6 tracks
there. Neither level's extraction sees the other's wires where they cross,
which the integration notes list.

Hold at the top, setup against the engines
------------------------------------------

The routed top (before the ECO stage existed) met setup by +2.8 ps and missed
hold at the fast corner on event inputs into the slices::

    ev2_data[60] to u_slice2 (fast)   -12.1 ps   input delay from the registers' mean, 281.4 ps

The routed tree came out about 20 ps faster at the fast corner than at global
routing, and the port budgets follow the registers' mean arrival. A timing
ECO on the routed database (commit aac6149) repairs from the routed
extraction, legalizes only new and changed cells and reroutes only their
nets. With it the top met hold, but the flat check then missed the port
engines' trees::

    port inputs setup slack -3.3 ps, ev1_valid to u_slice1/u_queue.count[4]   (slow)

The path carried three hold buffers on the top's input net, which the
slice's model asked for and which delayed the long adder path behind the pin
as well. The top counts its ports from its own registers' mean, which at the
fast corner stands 40 to 50 ps before the slices' registers; the slice now
takes inputs that change 100 ps before its own mean (commit ffa054d) and
delays only its short input paths. The
top then needs no hold buffer on those nets.

Figures
-------

Flow figures are from the layout scripts, flat ones from the project's own
flat-timing check on sign-off's netlists and parasitics (setup at SS, hold at
FF, ps). "Open M6" is the first top routed over the slices, before the ECO
stage and the slice's input change.

===============================  =============  ============  ===============
Figure                           abbcd3b        open M6       cacdc77
===============================  =============  ============  ===============
Slice setup / hold, sign-off     +99.4 / +10.8  n/a           +70.0 / +11.8
Top global route overflow        0              0             0
Top router markers               0              0             0
Top setup / hold, routed (flow)  n/a            +2.8 / +4.1   +76.7 / +10.4
Top setup / hold, after ECO      n/a            n/a           +81.8 / +17.9
Top setup / hold, sign-off       +73.7 / +12.4  n/a           +90.5 / +17.6
Flat setup / hold                +59.3 / -2.1   n/a           +95.8 / +11.7
Ports, inputs setup (SS)         +45.7          -3.3 (ECO)    +30.3
Ports, outputs hold (FF)         +63.5          n/a           +71.0
Latest sink (SS, flat)           575 (flow)     579 (flow)    524
Skew SS / FF (flat)              43 / 55        n/a           54 / 31
===============================  =============  ============  ===============

The root delay adds buffers of about 33 ps until the next one would put the
latest sink past 585 ps; with this tree three fit.

The first sign-off run of the top on the ECO's result failed one check::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 36 pins over; worst g_port[1].u_port_counters.counts[141]$_SDFFE_PP0P_/SE
           0.3258 ns (at most 0.32)

The scan enable reaches those 36 scan flops through one buffer, and the
functional SDC holds ``scan_en`` constant, so the flow saw no transition on
that net. The ECO now repairs slew and capacitance with a 10% margin and the
held inputs free (commit cacdc77), and the next run passed.

Sign-off
--------

Full runs of ``signoff run`` on the layouts of commits ffa054d (slice) and
cacdc77 (top), excerpts::

    SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      slack        setup/func/SS 0.070033 ns, gr_ready to u_picker.u_queue.second_valid
                   hold/func/FF  0.011764 ns
      ir           drop/VDD 0.18557 %, drop/VSS 0.30386 % (at most 0.6)
      clocks       clock_skew_ns 0.02507, clock_latency_ns 0.18769
      power        37.11 mW on the run test=workload, corner TT
      drc          3 of 3 items passed (39 of 192 windows)

    SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      slack        setup 0.090476 ns (SS), hold 0.017593 ns (FF)
      electrical   13 of 13 items passed
      ir           1.2269 % at u_slice4 (88.614, 83.43), 1.129 % at u_slice0 (88.614, 248.67) (at most 1.9)
      levels       1 of 1 items passed
      drc          3 of 3 items passed (361 of 1802 windows)
      power        302.35 mW, the slices' runs included

The top's drop rose from 0.58% to 1.23% because its run now counts every
slice's own power (the slice's run passes), 297 mW of the 302 mW. With the
slice's own drop the sum is 1.41% on VDD and 1.43% on VSS, against 2.5%
(own check). The project's other checks pass on these layouts: flat timing
and the ports above, utilization 54.2% placed and 56.4% routed at the slice,
SLVT 5.1% of the slice's and 15.8% of the top's routed cells, every scan
chain shifted, and the four-state run.
