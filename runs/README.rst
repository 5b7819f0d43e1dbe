Runs
====

Each run that decided something has a record beside this table. WNS, TNS and
hold are at the slow corner for setup and the fast corner for hold, in ps;
"flow" figures come from the layout scripts' own reports, "sign-off" from the
``signoff`` command. Area is the standard-cell area (the top's excludes the
slices). ``signoff.csv`` holds the figures of the last recorded sign-off run.

===  =====  =========================  ========  ======  ===  ======  =========  =====  ==========  ================
Run  Level  Stage reached              Commit    WNS     TNS  Hold    Overflow   DRC    Area um2    Record
===  =====  =========================  ========  ======  ===  ======  =========  =====  ==========  ================
1    slice  synthesis, 128 and 256     8f0c6b0   n/a     n/a  n/a     n/a        n/a    7,891       01
2    slice  detailed placement         e2c255a   +34.3   0    +7.3    n/a        n/a    7,147       02
3    slice  routed, GDS, sign-off      a9e0ad0   +99.4   0    +10.8   0          0      7,469       03
4    top    detailed placement         ad5f4ee   +105.7  0    +27.6   n/a        n/a    3,688       04
5    top    global route, failed       e34614a   +106.5  0    +15.0   29% die    n/a    n/a         05
6    top    routed, counters west      e34614a   +83.0   0    +13.2   0          0      n/a         05
7    slice  trial grid, not kept       none      n/a     n/a  n/a     0          n/a    n/a         06
8    top    global route, failed       none      n/a     n/a  n/a     26 edges   n/a    n/a         06
9    top    routed, root delay         abbcd3b   +66.5   0    +13.3   0          0      n/a         07
10   both   RTL freeze                 287a310   n/a     n/a  n/a     n/a        n/a    n/a         08
11   slice  new grid, sign-off PASS    ffa054d   +70.0   0    +11.8   0          0      7,501       09
12   top    global route, failed       none      n/a     n/a  n/a     117 edges  n/a    n/a         09
13   top    rail stacks thinned        none      n/a     n/a  n/a     0 to 12    1      n/a         09
14   top    open M6, ECO, PASS         cacdc77   +90.5   0    +17.6   0          0      4,154       09
15   slice  kit update ECO, dry run    d47ebc3   +33.0   0    +13.5   n/a        0      7,529       10
16   top    kit update ECO, dry run    3b1a2f3   +72.6   0    +18.1   n/a        0      n/a         10
17   both   flat, crossing load        f639fb9   +84.7   0    +11.7   n/a        n/a    n/a         11
18   slice  release, sign-off PASS     db6aa1b   +70.0   0    +11.8   0          0      7,501       12
19   top    release, sign-off PASS     db6aa1b   +88.5   0    +17.8   0          0      4,148       12
20   slice  ECO, release, PASS         db6aa1b   +33.6   0    +13.1   0          0      7,529       12
21   top    ECO, release, PASS         db6aa1b   +60.7   0    +18.0   0          0      4,150       12
22   both   release, own checks, ECO   db6aa1b   +51.9   0    +13.0   n/a        n/a    n/a         12
23   both   sample spacing, N to 512   db1695f   n/a     n/a  n/a     n/a        n/a    n/a         13
24   both   stride run, 1.0 RTL, FAIL  068ce5c   n/a     n/a  n/a     n/a        n/a    n/a         13
25   slice  fix ECO, high effort       none      -6.6    n/a  +13.4   n/a        0      n/a         14
26   slice  fix ECO, short period      none      +2.6    n/a  +13.4   n/a        0      n/a         14
27   slice  fix ECO, routed            fa95b4a   +8.7    0    +13.3   n/a        0      7,536       14
28   slice  fix ECO, sign-off PASS     0424db3   +35.0   0    +12.9   0          0      7,536       14
29   top    fix ECO, sign-off record   0424db3   +60.9   0    +18.0   0          0      4,150       14
30   slice  release 1.1, PASS          98d3563   +35.0   0    +12.9   0          0      7,536       15
31   top    release 1.1, PASS          98d3563   +60.9   0    +18.0   0          0      4,150       15
32   both   release 1.1, own checks    98d3563   +29.9   0    +12.9   n/a        n/a    n/a         15
33   slice  512: first synthesis       c6ae041   -192.5  n/a  n/a     n/a        n/a    12,642      17
34   top    512: first synthesis       c6ae041   -84.8   n/a  n/a     n/a        n/a    n/a         17
35   slice  512: route, failed         none      +28.2   0    n/a     0          7      n/a         17
36   slice  512: halo 2.16, failed     none      n/a     n/a  n/a     0          5      n/a         17
37   slice  512: SRAMs obstructed      c6ae041   +71.4   0    +12.6   0          0      n/a         17
38   both   512: flat clock trial      none      +51.2   0    +1.3    n/a        n/a    n/a         16
39   top    512: routed, 1.x clock     none      +63.5   0    +18.0   0          0      n/a         16
40   top    512: three clock trials    none      n/a     n/a  n/a     0          0      n/a         16
41   top    512: clock on M6, M7       c6ae041   +26.5   0    +18.1   0          0      n/a         16
42   slice  512: sign-off, first       c6ae041   +73.4   0    +12.0   0          0      11,715      18
43   both   512: fill without SLVT x1  1e9eb27   +144.6  0    +17.3   0          0      n/a         18
44   top    512: sign-off, first       1e9eb27   +144.7  0    +17.2   0          0      4,386       18
45   both   512: flat check            1e9eb27   +73.4   0    -44.1   n/a        n/a    n/a         18
46   slice  release 1.1, PASS again    61df371   +35.0   0    +12.9   0          0      7,536       18
47   top    release 1.1, PASS again    61df371   +60.9   0    +18.0   0          0      4,150       18
48   slice  512: clean sign-off OPEN   61df371   +73.4   0    +12.0   0          0      11,715      18
49   top    512: clean sign-off OPEN   61df371   +144.7  0    +17.2   0          0      4,386       18
50   slice  1.1 RTL: ring_edge fails   a962642   n/a     n/a  n/a     n/a        n/a    n/a         19
51   both   spacing, three rules       a962642   n/a     n/a  n/a     n/a        n/a    n/a         19
52   slice  1.2 ECO, flow              7cb9256   +14.3   0    +13.3   n/a        0      n/a         20
53   top    1.2 ECO, timed again       7cb9256   +47.5   0    +18.1   n/a        0      n/a         20
54   slice  1.2, sign-off PASS         2d9e0ed   +35.0   0    +12.9   0          0      7,534       20
55   top    1.2, sign-off PASS         2d9e0ed   +60.9   0    +18.0   0          0      4,150       20
56   both   1.2, own checks            2d9e0ed   +34.2   0    +12.9   n/a        n/a    n/a         20
57   top    512: clock branch trial    none      +7.5    0    +11.9   n/a        0      n/a         21
58   both   512: 1.2 RTL, flat check   81406b9   +23.5   0    +12.3   n/a        n/a    n/a         21
59   slice  512: 1.2, sign-off FAIL    c17c336   +72.2   0    +12.5   0          0      11,792      21
60   slice  1.2 release, PASS          ce594b4   +35.0   0    +12.9   0          0      7,534       23
61   top    1.2 release, PASS          ce594b4   +60.9   0    +18.0   0          0      4,150       23
62   both   1.2 release, own checks    ce594b4   +34.2   0    +12.9   n/a        n/a    n/a         23
63   slice  512: release run, OPEN     ce594b4   +72.2   0    +12.5   0          0      11,792      23
64   top    512: release run, OPEN     ce594b4   +36.5   0    +17.8   0          0      4,265       23
65   slice  512: outline, slew         b09e02f   n/a     n/a  n/a     n/a        n/a    n/a         22
66   top    512: no synthesis margin   none      -5.3    <0   +6.2    0          0      n/a         22
67   top    512: margin, spares row    none      +45.6   0    +17.7   0          0      n/a         22
68   top    512: spares stacked        none      -39.0   <0   +17.6   0          0      n/a         22
69   both   512: closing layout, flat  b09e02f   +59.0   0    +9.4    n/a        n/a    n/a         22
70   slice  512: closing, --only       b09e02f   +69.4   0    +12.7   n/a        n/a    11,838      22
71   top    512: closing, --only       b09e02f   +52.7   0    +17.2   n/a        n/a    4,264       22
72   slice  512: closing, PASS         f374bbc   +69.4   0    +12.7   0          0      11,838      22
73   top    512: closing, PASS         735d5c4   +52.7   0    +17.2   0          0      4,264       22
74   both   512: closing, own checks   735d5c4   +48.4   0    +12.0   n/a        n/a    n/a         22
75   slice  release 1.3, PASS          10c9663   +35.0   0    +12.9   0          0      7,534       24
76   top    release 1.3, PASS          10c9663   +60.9   0    +18.0   0          0      4,150       24
77   both   release 1.3, own checks    10c9663   +34.2   0    +12.9   n/a        n/a    n/a         24
78   slice  512: release 1.3, PASS     10c9663   +69.4   0    +12.7   0          0      11,838      24
79   top    512: release 1.3, PASS     10c9663   +52.7   0    +17.2   0          0      4,264       24
80   both   512: 1.3, own checks       10c9663   +48.4   0    +12.0   n/a        n/a    n/a         24
81   both   bench, 1.3 RTL, FAIL       694e8d5   n/a     n/a  n/a     n/a        n/a    n/a         25
82   both   bench, mended RTL          8b4817d   n/a     n/a  n/a     n/a        n/a    n/a         25
83   slice  1.4 ECO, --only            c67e878   +29.3   0    +12.9   n/a        n/a    n/a         26
84   top    1.4 ECO, --only            c67e878   +60.9   0    +18.0   n/a        n/a    n/a         26
85   slice  512: 1.4 ECO, --only       c67e878   +69.3   0    +12.7   n/a        n/a    n/a         26
86   top    512: 1.4 ECO, --only       c67e878   +52.7   0    +17.2   n/a        n/a    n/a         26
87   slice  1.4 ECO, PASS              460f685   +29.3   0    +12.9   0          0      7,539       26
88   top    1.4 ECO, PASS              460f685   +60.9   0    +18.0   0          0      4,150       26
89   both   1.4 ECO, own checks        460f685   +23.6   0    +12.9   n/a        n/a    n/a         26
90   slice  1.4 release, PASS          18aed9f   +29.3   0    +12.9   0          0      7,539       27
91   top    1.4 release, PASS          18aed9f   +60.9   0    +18.0   0          0      4,150       27
92   both   1.4 release, own checks    18aed9f   +23.6   0    +12.9   n/a        n/a    n/a         27
93   slice  512: 1.4, PASS, recorded   18aed9f   +69.3   0    +12.7   0          0      11,841      27
94   top    512: 1.4, PASS, recorded   18aed9f   +52.7   0    +17.2   0          0      4,264       27
95   both   512: 1.4, own checks       18aed9f   +43.6   0    +10.9   n/a        n/a    n/a         27
96   slice  512: 1.4 release, PASS     fd93028   +69.3   0    +12.7   0          0      11,841      27
97   top    512: 1.4 release, PASS     fd93028   +52.7   0    +17.2   0          0      4,264       27
98   both   512: 1.4 rel., own checks  fd93028   +43.6   0    +10.9   n/a        n/a    n/a         27
99   slice  1.4 release, PASS          fd93028   +29.3   0    +12.9   0          0      7,539       27
100  top    1.4 release, PASS          fd93028   +60.9   0    +18.0   0          0      4,150       27
101  both   1.4 release, own checks    fd93028   +23.6   0    +12.9   n/a        n/a    n/a         27
===  =====  =========================  ========  ======  ===  ======  =========  =====  ==========  ================

Runs 11 and 14 give sign-off's figures; run 13 stands for three trials of the
top's grid, of which the figures are those of the one that reached detailed
routing. Runs 15 and 16 give the flow's figures on extraction with the
update's scaled rules. Runs 18 to 22 are one ``make signoff`` with the
release bars from a clean checkout; run 22 gives the flat check's figures of
the ECO layouts, and run 17 those of the frozen ones.

Runs 23 to 29 are release 1.1, the sample stride fix. Run 24 is the bench
run ``test=stride`` on release 1.0's slice, which fails. Runs 25 to 27 give
the flow's figures of the functional ECO on the scaled extraction; 25 and 26
were laid from other syntheses of the changed cone and not kept. Runs 28 and
29 are the whole sign-off runs recorded in ``signoff.csv``; run 29 failed
only its ``frozen`` check, whose start equalled the final layout, and the
table was then changed (record 14). Runs 30 to 32 are release 1.1's
``make signoff`` with the release bars from a clean checkout; run 32 gives
the flat check's figures.

Runs 33 to 48 are the 512-connection derivative's first pass. Runs 35, 36
and 38 to 40 were laid from settings that were not kept (the flat clock trial
of run 38 from the first top settings), and their figures are the flow's.
Run 35's slack is at placement. Runs 42 and 44 are whole sign-off runs on the
main checkout: run 42's bench was then still changing for 512 connections,
so its function checks failed, and it read the slice of run 37, whose fill
still held SLVT DECAPx1. Run 43 gives the flow's figures of the top. Run 45
is the flat check of run 43's layouts; its hold is at FF. Runs 46 to 49 are
one ``make signoff`` with the release bars on release 1.1 from a clean
checkout of commit 61df371, whose layouts equal those of runs 18 to 21, 43 and
the main checkout byte for byte.

Runs 50 to 56 are release 1.2's ring range fix. Run 50 is the new bench run
``test=ring_edge`` on release 1.1's RTL, which fails, and run 51 the spacing
script with the rules of all three releases. Runs 52 and 53 are the flow's
figures of the ECO at each level, runs 54 and 55 the whole sign-off runs on
the main checkout recorded in ``signoff.csv``, and run 56 the project's own
checks on their layouts. Runs 57 and 58 are the derivative's clock branch:
run 57 a trial on the top of commit 1e9eb27 whose figures are the flat
check's on the flow's extraction, run 58 both levels rebuilt from release
1.2's RTL with the branch, timed flat the same way, and run 59 the sign-off of
its slice, which failed on the die area goal and on slew.

Runs 60 to 64 are release 1.2's ``make signoff`` with the release bars from a
clean checkout of commit ce594b4 (record 23); runs 63 and 64 are the
derivative's runs in it, on the record 21 layout, and their own checks. Runs
65 to 74 close the derivative on the main checkout (record 22). Run 65 is
sign-off's electrical check alone on the slice held to its outline, runs 66
to 68 the flow's figures of three tops that were not kept (TNS below zero
where marked), run 69 the closing layout with the flat check on the flow's
extraction, runs 70 and 71 sign-off runs of it with ``--only``, runs 72 and 73
its whole sign-off runs recorded in ``signoff.csv``, and run 74 the own
checks on their parasitics.

Runs 75 to 80 are release 1.3's ``make signoff`` with the release bars from a
clean checkout of commit 10c9663 (record 24). Runs 81 and 82 are the bench
with the late send, reset edge and first access checks on release 1.3's RTL,
which fails, and on the mended RTL (record 25). Runs 83 to 86 are sign-off
with ``--only frozen,slack,electrical`` on release 1.4's ECO layouts, runs 87
and 88 the whole sign-off runs of its 256-connection levels on the main
checkout, recorded in ``signoff.csv``, and run 89 the own checks on their
parasitics (record 26).

Runs 90 to 101 are release 1.4's sign-off from a clean checkout (record 27):
runs 90 to 92 the 256-connection levels with the release bars and their own
checks at commit 18aed9f, runs 93 to 95 the derivative's first whole runs with
``--record`` in the same build and its own checks, in which the cell count
stopped on the wrong slice abstract, runs 96 to 98 the derivative with the
release bars at commit fd93028, and runs 99 to 101 the 256-connection levels
again with the release bars at that commit.

The layouts are frozen at commit f639fb9: the routed databases of both
levels that its flow builds are the start of the late kit update's ECO.
Every later commit leaves the inputs of those stages as they are, and the
release run (runs 18 to 22) rebuilt them with equal stage hashes and
byte-equal DEFs. Its GDS files differ from earlier builds only in their time
stamps (``strmcmp`` finds them equal).
