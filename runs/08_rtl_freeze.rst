RTL freeze
==========

The RTL is frozen at commit 287a310, the last commit that changed a file in
``rtl/``. The bench passes on it at both levels, with coverage of 90% or more
of lines and branches (sign-off coverage check, both levels), and both levels
are routed to GDS with a complete sign-off report in both modes (records 03,
06 and 07). Later fixes go into the layout scripts, the constraints and the
tests.

The outlines that 54% utilization gives:

=========  ==========  ===========  ============
Level      Width um    Height um    Area um2
=========  ==========  ===========  ============
cce_slice  112.428     150.930      16,969
cce_top    520.236     332.100      172,770
=========  ==========  ===========  ============

The slice's outline is its die, from a core of 110.3 x 148.8 um at 54.2%
placed utilization. The top's follows from eight slices in two rows of four,
12 um channels, a 30.2 um west region and 7.0 um edge strips.
