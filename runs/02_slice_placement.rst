Slice placement at 800 MHz
==========================

Commit e2c255a, ``make place-slice``: floorplan from the synthesized area,
power grid, scan swap, global placement, scan stitching, detailed placement,
timed at the slow corner with ideal clocks, 5% derates (10% on the SRAM) and
40 ps of setup uncertainty.

================================  ==========================
Figure                            Value
================================  ==========================
Core                              110.27 x 148.77 um (1.35)
Utilization, with taps and SRAMs  54.2%
Setup WNS / TNS                   +34.3 ps / 0
Hold WNS                          +7.3 ps
Cells by flavour                  RVT 82.6%, LVT 12.7%, SLVT 4.7%
Scan                              9,130 flops on 4 chains
================================  ==========================

The first placement came out at 54.9%, because taps, port buffers and repair
added 4.3% to the cell area with scan and the floorplan allowed 2.5%. The
allowance was raised to 4%, which gave 54.2%.

The closest paths, all met:

==========  ==============================================  ======
Stage       Path                                            Slack
==========  ==============================================  ======
P2          step x count times the window's reciprocal      +34 ps
P1          profile read, floor above ceiling compare       +48 ps
E           SRAM read word through the SEC-DED decoder      +54 ps
P1          gain times the round trip's reciprocal          +54 ps
D           queue read pointer to the ring SRAM address     +55 ps
==========  ==============================================  ======

Excerpt of the report::

    Startpoint: u_arithmetic.p2_step_count[3]$_DFF_P_
    Endpoint: u_arithmetic.p3_increase_product[31]$_DFF_P_
    ...
    1135.6 ^ _73206_/Y (XNOR2x1_ASAP7_75t_L)
    worst slack max 34.30
    worst slack min 7.25

The clocks are still ideal here, so the margin has to cover the tree's skew
and the routed wires. The equivalence check proved both the synthesized
netlist and the placed netlist with scan equal to the RTL.
