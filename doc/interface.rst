Sandfly-CCE interface
=====================

This is what you see at the ports and registers of ``cce_top`` and
``cce_slice``. Formats of events, grants, state words and profiles, and the
window arithmetic, are given in the Sandfly-CCE specification.
Every handshake is valid/ready: a transfer takes place at a rising edge of its
clock where both are high.

Top ports
---------

======================================  =====  =========  ==========================================
Port                                    Dir    Clock      Meaning
======================================  =====  =========  ==========================================
``clk``                                 in                core clock, 800 MHz
``rst_n``                               in     async      core reset, active low
``apb_clk``                             in                APB clock, 100 MHz
``apb_rst_n``                           in     async      APB reset, active low
``apb_sel``                             in     apb_clk    APB select
``apb_enable``                          in     apb_clk    APB access phase
``apb_write``                           in     apb_clk    1 for a write
``apb_addr[11:0]``                      in     apb_clk    byte address, bits 1:0 ignored
``apb_wdata[31:0]``                     in     apb_clk    write data
``apb_rdata[31:0]``                     out    apb_clk    read data, valid with ``apb_ready``
``apb_ready``                           out    apb_clk    access complete
``apb_slverr``                          out    apb_clk    access failed, with ``apb_ready``
``apb_irq``                             out    apb_clk    interrupt, level, active high
``evP_valid``, ``evP_data[63:0]``       in     clk        event from port P's scheduler (P = 0 to 7)
``evP_ready``                           out    clk        slice P accepts an event
``grP_valid``, ``grP_data[31:0]``       out    clk        grant to port P's scheduler
``grP_ready``                           in     clk        scheduler takes the grant
``scan_en``                             in     clk        scan shift enable, 0 in functional mode
``scan_in[34:0]``                       in     clk        scan chain inputs
``scan_out[34:0]``                      out    clk        scan chain outputs, 0 in the RTL
======================================  =====  =========  ==========================================

Event and grant ports of port P connect straight to slice P's ``ev_`` and
``gr_`` ports. Chains 4P to 4P+3 run through slice P, chains 32 to 34 through
the top's own registers, with the APB domain on chain 34 alone.

Slice ports
-----------

=========================  =====  ===============================================
Port                       Dir    Meaning
=========================  =====  ===============================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low, from the top
``ev_valid``               in     event valid
``ev_data[63:0]``          in     event
``ev_ready``               out    the slice accepts an event
``gr_valid``               out    grant valid
``gr_data[31:0]``          out    grant
``gr_ready``               in     the scheduler takes the grant
``cfg_valid``              in     one-cycle command pulse
``cfg_op[3:0]``            in     command code
``cfg_addr[8:0]``          in     connection, or profile index in bits 3:0
``cfg_data[103:0]``        in     command data
``cfg_ready``              out    the slice can take a command (level)
``rsp_valid``              out    response beat valid
``rsp_data[31:0]``         out    response beat
``time_now[22:0]``         in     time base
``stat_events[7:0]``       out    one-cycle event pulses for the counters
``scan_en``                in     scan shift enable
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs, 0 in the RTL
=========================  =====  ===============================================

Every slice output comes from a register (the handshake outputs through the
AND with the slice's reset register). The top sends a command only while
``cfg_ready`` is high and the slice has no command outstanding, and a command
is outstanding from its ``cfg_valid`` pulse until the fifth response beat.
Every command gets five response beats on consecutive cycles.

Command codes on ``cfg_op``: 1 setup, 2 teardown, 3 release, 4 query,
5 inject, 6 profile write, 7 port control. Other codes are refused with no
effect, and so are setup, teardown, release, query and inject with a connection
of ``CONNECTIONS`` or above. Port control with any connection field sets the
stride and answers status 0, and profile write takes its index from
``cfg_addr[3:0]``.

=============  ====================================================================
Command        ``cfg_data``
=============  ====================================================================
setup          bits 27:0 initial window (12.16), bits 31:28 profile
inject         bits 6:0 first bit, bits 13:7 second bit, bit 14 invert both
profile        the profile (104 bits), for profile ``cfg_addr[3:0]``
port control   bits 1:0 sample stride k
=============  ====================================================================

Response beats:

====  ===============================================================================
Beat  Contents
====  ===============================================================================
0     bits 31:28 command, 27:26 status (0 done, 1 refused, 2 uncorrectable error),
      25:24 state, 23:20 profile, 19 cut pending, 18 backlog, 17:12 pending,
      11:0 in flight
1     bits 27:0 window
2     bits 22:0 last send
3     bits 22:0 last ack
4     bits 22:0 last cut, bits 28:23 headroom
====  ===============================================================================

Port control sets the port's sample stride 2^k. At stride 2^k one sequence in
each group of 2^k consecutive sequences is sampled: the one whose low 9 + k
bits, taken as k-bit digits, XOR to zero (Sandfly-CCE specification, section
Ring entry). An acknowledgment of any other sequence counts in ``stat_events``
bit 2. With up to 512 connections granted in turn, every 512 x 2^k
consecutive packets of a connection hold exactly 512 sampled ones, and
counter 2 of a port runs at about (2^k - 1)/2^k of counter 1 when every entry
is still in the ring.

Beats 0 to 4 give the state after the command (for a refused command, the
state as it stands, and for inject the state as read, before its inversion).
For profile write and port control, and for a refused code or connection,
beat 0 holds only the command and status and the other beats are zero.

``stat_events`` bits, each a one-cycle pulse per occurrence:

===  ====================================================================
Bit  Counts
===  ====================================================================
0    sends (not dropped)
1    acknowledgments (not dropped)
2    acknowledgments without a delay sample
3    window cuts
4    dropped events
5    corrected single-bit errors
6    uncorrectable errors
7    grants taken on ``gr_``
===  ====================================================================

Registers
---------

All registers are 32 bits and live in the core domain. Every access crosses
from ``apb_clk`` to ``clk`` and back, and takes about ten ``apb_clk`` cycles.
An access to an address that is not listed completes with ``apb_slverr``.
Writes to read-only registers are ignored. Fields not listed read as zero.
Every writable register resets to zero, and TIME counts up from zero.

==========  =============  ====  ==============================================
Address     Name           Type  Fields
==========  =============  ====  ==============================================
0x000       ID             RO    0x0CCE0100
0x004       CONTROL        RW    bit 0 clear all counters (reads 0)
0x008       STATUS         RO    bit 0 command busy, bits 2:1 last command's
                                 status, bit 3 all slices ready
0x00C       IRQ_STATUS     W1C   bit 0 command done, bit 1 uncorrectable error,
                                 bit 2 corrected error
0x010       IRQ_ENABLE     RW    bits 2:0, one for each IRQ_STATUS bit
0x014       TIME           RW    bits 22:0 time base; a write loads it
0x020       CMD            RW    bits 3:0 command, 6:4 port, 24:16 connection;
                                 a write starts the command
0x024       CMD_DATA0      RW    read back as written; setup: initial window,
                                 all 32 bits compared with 1.0 and 4095.0
                                 (0x10000 and 0xFFF0000), so a value with any
                                 of bits 31:28 set is refused; inject: bits
                                 14:0 as on ``cfg_data``; port control: bits
                                 1:0 stride
0x028       CMD_DATA1      RW    setup: bits 3:0 profile
0x030-040   CMD_RESULT0-4  RO    the five response beats of the last command
0x050       PROF_TARGET    RW    staging: bits 22:0 target
0x054       PROF_GAINS     RW    staging: bits 7:0 step, 15:8 gain, 23:16 max cut
0x058       PROF_FLOOR     RW    staging: bits 27:0 floor
0x05C       PROF_CEILING   RW    staging: bits 27:0 ceiling
0x060       PROF_COMMIT    WO    bits 3:0 profile index; a write commits the
                                 staging registers to that profile (reads 0)
0x100-1FC   COUNT_P_K      RO    32-bit counter K (``stat_events`` bit) of
                                 port P, at 0x100 + 0x20 x P + 4 x K
0x200-2FC   PROFILE_I      RO    profile I: target, gains, floor, ceiling at
                                 0x200 + 0x10 x I + 0, 4, 8, 12
==========  =============  ====  ==============================================

Commands
~~~~~~~~

A write to CMD with code 1 (setup), 2 (teardown), 3 (release), 4 (query),
5 (inject) or 7 (port control) starts the command on the slice of the given
port, sets STATUS bit 0, and, when the slice's five response beats are in
CMD_RESULT0 to 4, clears bit 0, writes the status to STATUS bits 2:1 and sets
IRQ_STATUS bit 0. A setup whose initial window is below 1.0 or above 4095.0,
or whose profile is invalid, and any other code, is refused at once (status
1) without reaching the slice, and leaves CMD_RESULT0 at
``code << 28 | 1 << 26`` (the command and status 1) and CMD_RESULT1 to 4 at
zero. A write to CMD while STATUS bit 0 is set completes with ``apb_slverr``
and has no effect.

A write to PROF_COMMIT checks the staging registers. An invalid profile is
refused (status 1). A valid one is stored in PROFILE_I and sent whole to all
eight slices, and STATUS bit 0 stays set until all have answered. Every
commit, valid or refused, sets IRQ_STATUS bit 0 when it completes and leaves
CMD_RESULT0 to 4 unchanged. A commit while STATUS bit 0 is set completes
with ``apb_slverr``.

Counters count up from zero after reset, wrap at 2^32, and are cleared by
CONTROL bit 0. IRQ_STATUS bits 1 and 2 are set by any slice's uncorrectable or
corrected error pulse. ``apb_irq`` is high while any IRQ_STATUS bit and its
IRQ_ENABLE bit are both set, seen through a two-flop synchronizer.

Where requests meet
-------------------

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Events on one connection back to back  Each is applied in order to the result
                                       of the one before (forwarding), with the
                                       reciprocal and cut amount of the window
                                       as read, as the update rule states.
Command against events on its          Events accepted before ``ev_ready``
connection                             fell come first, events accepted after
                                       it rose come after. An event accepted in
                                       the cycle after a setup's ``ev_ready``
                                       rise sees the set-up connection.
Grant against send on one connection   A grant raises the pending count at the
                                       end of its cycle, a send lowers it in
                                       stage W. Both in one cycle add.
Profile write during traffic           Each event uses the whole old or the
                                       whole new profile. Which one, for events
                                       in the pipeline, is free.
Port control during traffic            Takes effect in the next cycle; samples
                                       of packets stamped under the old stride
                                       are undefined.
Time base load during traffic          Round trips that span the load are
                                       undefined, and so is the time since a
                                       cut that spans it.
Two commands to one slice              The top sends one at a time; a second
                                       CMD write while busy gets ``apb_slverr``.
APB access while ``rst_n`` asserted    ``apb_slverr``, no effect. An access
                                       whose setup phase falls at one of the
                                       first five ``apb_clk`` edges after
                                       ``rst_n`` rises may get the same, and
                                       every later access completes normally.
APB access when ``apb_rst_n`` asserts  Abandoned; whether its write took effect
                                       is free.
ECC inject then event                  Commands drain the pipeline, so the next
                                       event or command on that connection
                                       reads the word with the error.
Setup while events drain a closing     Refused while in flight or pending is
connection                             non-zero at the setup's stage M.
Two acknowledgments of one sequence    Both may give samples; each is applied.
=====================================  ==========================================

512-connection derivative
-------------------------

``cce_top_512`` and ``cce_slice_512`` have the ports of ``cce_top`` and
``cce_slice`` above, with the same names, widths, clocks and meanings, and the
same registers, commands, response beats and counters. Only the number of
connections differs.

All connection numbers that the 9-bit fields carry, 0 to 511, are valid. An
event for connection 256 or above, which release 1.x drops and counts in
``stat_events`` bit 4, is applied like any other, and a command to such a
connection, which release 1.x refuses, is carried out. The ID register reads
0x0CCE0100 in both designs. Software that must tell them apart can query
connection 256 after reset. Release 1.x refuses the query (status 1), and the
derivative answers it (status 0, connection free).

After reset each ring entry names connection 511 with stamp 0, and 511 is a
valid connection here. The reset value can still match only an acknowledgment
of connection 511 with no send before it, which is a fault of the scheduler
(Sandfly-CCE specification, section Ring entry).

With 512 connections a port fills the ring at stride 1 with a window of one
packet a connection. A port that keeps more packets outstanding at stride 1
gets few or no samples, which shows as its counter 2 approaching counter 1.
Set the stride from the packets that a port can have outstanding (Sandfly-CCE
specification, section Sample stride at 512 connections). The cases of Where
requests meet are unchanged.