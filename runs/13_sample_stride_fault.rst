Release 1.1: the sample stride fault, shown before the fix
==========================================================

Finding D1 of the design review says that release 1.0 never samples some
connections under a sample stride: a send stamps the ring only when the low k
bits of its sequence are zero, and when N connections are granted in turn
with N a multiple of 2^k, each connection keeps one low digit for good. The
finding was shown twice before the RTL was changed.

Counting every case (run 23)
----------------------------

``scripts/sample_spacing.py`` follows every connection of a round robin of N
connections through one pass of the 23-bit sequence counter, for every N from
1 to 512 and strides 2, 4 and 8, under release 1.0's rule and under the XOR
rule of release 1.1 (``runs/sample_spacing.txt``)::

    stride 2 release 1.0: 256 of 512 counts leave a connection without samples
    stride 2 release 1.1: 0 of 512 counts leave a connection without samples; longest run without a sample 513 packets (N = 511)
    stride 8 release 1.0: 256 of 512 counts leave a connection without samples
    stride 8 release 1.1: 0 of 512 counts leave a connection without samples; longest run without a sample 2086 packets (N = 511)

Under release 1.0's rule every even N starves a connection at each stride.
The new rule starves none, as the specification (section Ring entry) shows
for every N below 2^19; over one pass the lowest share of a connection is
0.80, 0.59 and 0.37 of the nominal 1/2^k at strides 2, 4 and 8 (N = 384, 480
and 288).

The bench run on release 1.0's RTL (run 24)
-------------------------------------------

The bench run ``test=stride`` (Sandfly-CCE verification, Runs) was written
from the specification and run first on release 1.0's ``cce_slice.sv``, with
the rest of the RTL and the bench as they are now. It grants N = 2^k x M
connections in turn at strides 2, 4 and 8 (M = 1, 2, 3 and more), once with
windows that do not limit them and once with windows that do, and an odd N,
and reads every window back to count each connection's samples. It failed::

    CHECK FAIL sample_share: port 1 stride 2: connection 30 took 63 samples in 63 acknowledgments, share x 2 = 2.00 outside 0.85 to 1.15 (at 3847000)
    CHECK FAIL sample_share: port 1 stride 2: connection 31 got no samples in 63 acknowledgments (at 3922000)
    stride: port 1 stride 2, 2 connections, windows free, 0.498 grants a cycle: share x 2 from 0.00 to 2.00 at 3922000
    checks 93517, failures 21864
    BENCH FAIL

The two connections of port 1 were granted in turn at stride 2: connection 30
got every one of its acknowledgments sampled and connection 31 none. On the
fixed RTL the same run passes, with every share within its bound, and it
stays in the bench for both levels.

Not run here: release 1.0's RTL through the other bench runs with the new
model, which now computes the new rule.
