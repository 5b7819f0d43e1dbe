Ports against the port engines' trees
=====================================

The project's flat-timing check (``make check-flat-timing``) read the top's
final netlist with every slice's netlist and parasitics and timed the event
and grant ports against a virtual clock with the engines' tree latency, 600 ps
at the slow corner and 600 ps times the ratio of the block's own fast and slow
mean insertion at the fast corner.

On the layout of commit e34614a (outputs with a minimum delay of 0)::

    port outputs hold slack -15.3 ps   (slow)  u_slice7/u_picker.u_queue.head_data[31] to gr7_data[31]
    port outputs hold slack -36.1 ps   (fast)

With a minimum output delay of -165 ps (commit 1967b75) the outputs held, and
the inputs then showed the other side of the same gap::

    port inputs setup slack -34.1 ps, gr5_ready to u_slice5/u_picker.u_queue.head_data[1]/D
    port outputs hold slack 60.5 ps (fast), 187.3 ps (slow)
    hold WNS -3.7 ps (fast, flat), gr0_valid against the -165 ps minimum

Both come from one cause: the block's registers saw the clock at about
444 ps on average, about 150 ps before the engines' registers. Buffers
between the clock pin and the tree's root (commit abbcd3b) now delay every
sink alike, until the latest sink is near 585 ps at the slow corner, 15 ps
under the limit. The output minimum delay falls to -50 ps, the 30 ps that
remain plus margin.

=============================  ============  ============
Figure                         e34614a       abbcd3b
=============================  ============  ============
Insertion, latest sink (slow)  476 ps        575 ps
Registers' mean (slow)         426 ps        524 ps
Skew (slow / fast)             46 / 59 ps    43 / 55 ps
Flow setup / hold              +86.6/+12.8   +66.5/+13.3
Overflow / router markers      0 / 0         0 / 0
=============================  ============  ============

The trunk and the H still reach the slice clock pins within their 300 ps
before the root delay is added. The sign-off run on this layout and the
flat check's figures follow in the run table.
