.. ============================================================================
.. interface.rst     Temuco-DMM ports, registers and ordering rules
.. ============================================================================

==============================
Temuco-DMM interface
==============================

1 Overview
==========

Temuco-DMM connects to traversal on the west edge, to the intersection unit
on the east edge, to the RT core's L1 on the north edge, and to the register
bus, clocks, resets and test on the south edge. This document gives what is
seen at those ports and registers. The function behind them is given in the
Temuco-DMM specification.

2 Ports
=======

Every interface is valid/ready on clk_core except the register port, which is
a request/acknowledge port on clk_reg. A transfer takes place at a rising edge
of its clock at which both valid and ready are high. The block never makes a
valid depend combinationally on a ready, and it never withdraws a valid or
changes its data before the transfer. Traversal and the L1 keep the same rule
for hit_valid and l1_rsp_valid. The two clocks may have any phase, each at
most its rated frequency, and a clk_reg period of at most five clk_core
periods, since the crossing waits a fixed 24 clk_core cycles after a reset
for the register side (section 7). The ports are listed in the following
table.

============================== ====== ======= ============================================
Port                           Dir    Edge    Function
============================== ====== ======= ============================================
``hit_valid``                  in     west    Hit request valid
``hit_ready``                  out    west    Hit request ready
``hit_data[543:0]``            in     west    Hit request, section 3
``tri_valid``                  out    east    Micro-triangle valid
``tri_ready``                  in     east    Micro-triangle ready
``tri_data[303:0]``            out    east    Micro-triangle, section 4
``l1_req_valid``               out    north   L1 read request valid
``l1_req_ready``               in     north   L1 read request ready
``l1_req_data[63:0]``          out    north   L1 read request, section 5
``l1_rsp_valid``               in     north   L1 response beat valid
``l1_rsp_ready``               out    north   L1 response beat ready
``l1_rsp_data[255:0]``         in     north   L1 response beat
``reg_req``                    in     south   Register access request (clk_reg)
``reg_write``                  in     south   1 for a write
``reg_addr[15:0]``             in     south   Byte address
``reg_wdata[31:0]``            in     south   Write data
``reg_ack``                    out    south   Access acknowledge, one clk_reg cycle
``reg_rdata[31:0]``            out    south   Read data, valid with ``reg_ack``
``clk_core``                   in     south   Core clock, 943 ps
``clk_reg``                    in     south   Register clock, 4 ns, asynchronous to clk_core
``rst_core_n``                 in     south   Core reset, asserted low, asynchronous
``rst_reg_n``                  in     south   Register reset, asserted low, asynchronous
``scan_en``                    in     south   Scan shift enable, 0 in functional mode
``test_mode``                  in     south   Test mode, 0 in functional mode
``scan_in[16:0]``              in     south   Scan chain inputs
``scan_out[16:0]``             out    south   Scan chain outputs
============================== ====== ======= ============================================

3 Hit request
=============

The hit request carries the fields below. Bit 0 of a vector is its least
significant bit. Each vector of three components holds x in its lowest bits,
then y, then z.

=========== ============================================================
Bits        Field
=========== ============================================================
15:0        Hit tag, returned with the output
25:16       Micro-triangle index in the standard's curve order
            (specification, section 4.3)
27:26       Format: 1 is 64 triangles in 64 bytes, 2 is 256 in 128
            bytes, 3 is 1,024 in 128 bytes, 0 is reserved
69:28       Block address, byte address bits 47:6
79:70       Reserved, zero
175:80      Base position P0 (x, y, z), FP32
271:176     Base position P1, FP32
367:272     Base position P2, FP32
415:368     Displacement direction D0 (x, y, z), FP16
463:416     Displacement direction D1, FP16
511:464     Displacement direction D2, FP16
527:512     Displacement bias, FP16
543:528     Displacement scale, FP16
=========== ============================================================

A request is malformed when its format is 0, when bits 79:70 are not zero,
when index bits above the format's range are not zero (bits 9:6 for format 1,
bits 9:8 for format 2), or when a 128-byte format has block address bit 0
set. A malformed request is accepted, fetches nothing, sets
``ERROR.malformed`` and returns an output with its tag and all nine
coordinates equal to 0x7FC00000.

``hit_ready`` is low during a core reset and the 256-cycle scrub after it,
while ``CONTROL.enable`` is 0, while all 64 contexts are in use, while the
intake holds an attribute write that a context read has deferred, and while
``CONTROL.halt_on_error`` and an ``ERROR`` bit are both 1 (section 6.3). The
block takes at most one hit every two cycles.

4 Micro-triangle output
=======================

``tri_data`` holds the tag in bits 15:0 and the three micro-vertices in bits
111:16, 207:112 and 303:208, each x, y, z in FP32 from the low bits up, in
the corner order of the micro-triangle (specification, section 4.3). Every
accepted hit gives exactly one output unless a core reset drops it. Outputs of
different hits may leave in any order, since the tag identifies them. The
block holds ``tri_valid`` and ``tri_data`` until the transfer.

5 L1 port
=========

A read request holds the block address in bits 41:0 and the size in bit 42
(0 for 64 bytes, 1 for 128 bytes). Bits 63:43 are zero. The L1 answers the
requests in order, with two beats for 64 bytes and four for 128, beat k
holding bytes 32k to 32k+31 with byte 32k in bits 7:0. The block keeps at
most eight requests outstanding and never requests a block that is resident
or being filled under the same address and size. ``l1_rsp_ready`` is low
while two beats wait to be written into the block, so it can stay low for
several cycles while the lanes read block words.

rst_core_n also resets the L1's pending responses to this block, since the L1
and traversal share that reset in the RT core. A beat that arrives with no
request outstanding is dropped and sets ``ERROR.stray_beat``.

6 Register port
===============

6.1 Protocol
------------

An access starts when ``reg_req`` is high at a rising edge of clk_reg. The
master holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
until the edge at which ``reg_ack`` is high. ``reg_ack`` is high for exactly
one cycle, and ``reg_rdata`` is valid in that cycle (zero for a write). A
``reg_req`` that is high at the edge after the acknowledge starts the next
access. The master drops an access that is waiting when rst_reg_n is
asserted, and starts it again after the reset, because the port cannot tell
whether the core performed it.

6.2 Registers
-------------

The registers are listed below. Addresses are byte addresses of 32-bit
registers. Other addresses, also those that are not a multiple of four, read
zero and ignore writes. Every setting is held on clk_core, and a read fetches
the core's value through the crossing.

======= ========== ====== =========================================================
Address Name       Access Fields
======= ========== ====== =========================================================
0x0000  ID         RO     31:16 0x444D, 15:8 version 3, 7:0 ``NUM_LANES``
0x0004  CONTROL    RW     0 enable (reset 1), 1 flush (write 1, reads 0),
                          2 probe_disable (reset 0), 3 halt_on_error (reset 0)
0x0008  STATUS     RO     0 busy (an accepted hit has not yet left), 1 scrub active
                          (after a core reset, a flush or an epoch wrap),
                          14:8 contexts in use
0x000C  ERROR      W1C    0 stray_beat, 1 malformed
0x0010  HITS       RO     Hits accepted
0x0014  TRIANGLES  RO     Micro-triangles sent
0x0018  MISSES     RO     Block misses (L1 requests transferred)
0x001C  PROBE_HITS RO     Ancestor-cache probe hits, none while probe_disable is 1
0x0020  PROBE_MISS RO     Ancestor-cache probe misses, every probe while
                          probe_disable is 1
======= ========== ====== =========================================================

Event counters are 32 bits wide, wrap, and are cleared by a core reset. ERROR
bits are cleared by writing 1 to them and by a core reset. Hits of format 1
and malformed hits make no probe and are counted in neither probe counter.

Every write to CONTROL sets enable, probe_disable and halt_on_error from its
bits 0, 2 and 3, also when it starts a flush. While probe_disable is 1, every
ancestor-cache probe returns a miss and the hit is decoded from the block's
anchors. The outputs are the same bit for bit as with the bit clear, and only
the latency changes. The cache is still filled, so it hits again as soon as
the bit is cleared.

The version in ID bits 15:8 tells the releases apart. Version 2 (releases 1.2
to 1.4) has no halt_on_error, and its CONTROL bit 3 reads 0 and ignores
writes. Version 1 (releases 1.0 and 1.1) has no probe_disable either, and its
CONTROL bit 2 also reads 0 and ignores writes.

6.3 Halt on error
-----------------

While ``CONTROL.halt_on_error`` is 1 and an ``ERROR`` bit is 1, the block
takes no hit. It is meant for debug software that must stop the intake at the
first protocol error with the block's state intact. Hits already taken
complete, outputs and L1 responses go on, and the counters count as usual.
Clearing the ``ERROR`` bits that are set, or clearing halt_on_error, lets hits
in again. ``hit_ready`` is a register that follows the condition one clk_core
cycle late, as given in the following table. Edge E is the clk_core edge at
which the condition starts, either an ``ERROR`` bit being set with the setting
at 1 or a CONTROL write that sets halt_on_error with an ``ERROR`` bit at 1.
Edge W is the clk_core edge at which a write that ends the condition is
performed.

============ ==================================================================
Edge         ``hit_ready`` and the hit port
============ ==================================================================
E            The condition starts. ``hit_ready`` after E is decided without
             it, so it may be high.
E + 1        A hit is taken if ``hit_valid`` and ``hit_ready`` are high. It is
             the last hit until the condition ends, and ``hit_ready`` is low
             after this edge.
After E + 1  ``hit_ready`` stays low, and no hit is taken while the condition
             holds.
W            The last set ``ERROR`` bit is cleared, or halt_on_error is
             cleared.
W + 1        ``hit_ready`` rises, unless a condition of section 3 holds it
             low. The first hit can be taken at W + 2.
============ ==================================================================

The block takes at most one hit in every two cycles, so at most one of the
edges E and E + 1 takes a hit. An error event in the cycle of a write that
clears its ``ERROR`` bit leaves the bit set, and the block stays halted.

A malformed request taken at edge A sets ``ERROR.malformed`` at edge A + 1,
or later while the output of an earlier malformed request is still waiting
in the block, but no later than the edge after that output's transfer, and
no hit is taken before that edge. With halt_on_error at 1,
at most one hit is therefore taken after a malformed request, at A + 2 at
the earliest. A stray L1 beat transferred at edge S sets
``ERROR.stray_beat`` at edge S + 1. Edges E + 1 and W + 1 come before the
acknowledge of a write that starts or ends the condition, so ``hit_ready``
has its new level when ``reg_ack`` is high. The same holds for a CONTROL write
that changes enable.

7 Resets
========

The two resets act as given in the following table.

=============================== ============================================ ============================================
Event                           Core side                                    Register port
=============================== ============================================ ============================================
rst_core_n asserted             Requests in flight dropped, settings and     ``reg_ack`` held low from at most three
                                counters to reset values (probe_disable and  clk_reg cycles after the assertion (the
                                halt_on_error to 0), ``ERROR`` bits cleared, synchronizer delay); a waiting access is
                                block and cache tags invalid, ``hit_ready``  performed once after the reset and
                                and ``l1_rsp_ready`` low. A hit or L1 beat   acknowledged then
                                transferred at the first clk_core edge after
                                the assertion is dropped with the requests
                                in flight. An output transferred at that
                                edge is valid.
rst_core_n released             256-cycle tag scrub, then ``hit_ready`` and  As above until the reset copy in clk_reg
                                ``l1_rsp_ready`` may rise                    is released
rst_reg_n alone                 Settings, ``ERROR`` bits and traffic         Port and crossing reset; no access is
                                unchanged, probe_disable and halt_on_error   acknowledged during it
                                included, so a halt goes on
=============================== ============================================ ============================================

Either reset may be asserted at any time for at least one period of its own
clock, also while the other is asserted, in either order. clk_reg may stop
while no register access is waiting, and the core side runs on.

8 Requests that meet
====================

Where requests can meet on one address or resource, the outcome is as given
in the following table.

============================================== ===============================================================
Case                                           Outcome
============================================== ===============================================================
Two hits on one block                          Both decode the same block; one L1 request at most. Their
                                               outputs may leave in either order.
A hit on a block being filled                  The hit waits for the fill and then decodes the filled data;
                                               no second L1 request.
A hit on a block after a flush acknowledge     The hit fetches the block again and decodes the new data.
A hit attached to a block before a flush       The hit completes on the data it was attached to.
Two hits on one micro-triangle                 Identical vertices, each with its own tag.
A 64-byte and a 128-byte request at one        Separate blocks, each fetched with its own size.
address
More misses than eight queue entries or free   The extra misses wait and are looked up again, oldest first;
slots                                          a later miss waits behind them even when a slot is free. A
                                               waiting miss whose block has become resident or is being
                                               filled is not fetched again. Resident hits are not held up.
A register write during a core reset           Held until the reset ends, then performed once and
                                               acknowledged.
A register access in the first cycle after a   Performed normally.
reset
A flush while a flush is pending               Not possible: the first write is not yet acknowledged.
An L1 beat after a core reset for a request    Not sent by a conforming L1 (the reset clears it); if sent,
from before it                                 dropped and counted as a stray beat.
A write of probe_disable while probes are in   A probe in flight when the bit changes may return a hit or a
flight                                         miss and is counted as the result it returns. The output is
                                               the same either way. Every probe issued after the write is
                                               acknowledged follows the new value.
A flush while the block is halted              The flush write sets halt_on_error from its bit 3, and the
(halt_on_error and an ``ERROR`` bit at 1)      flush goes on as usual. The block stays halted when bit 3 is
                                               1 and takes hits again when it is 0 (section 6.3).
A hit at the edge after an ``ERROR`` bit is    Taken when ``hit_ready`` is high at that edge, and completed
set with halt_on_error at 1                    as usual. It is the last hit until the condition ends.
An ``ERROR`` event in the cycle of a W1C write The event wins, the bit stays set, and the block stays
that clears its bit, with halt_on_error at 1   halted.
A hit whose parent sub-triangle another        The probe may hit or miss. The output is the same either way.
request is filling in the ancestor cache
Two lanes filling one ancestor-cache key       The second fill writes nothing; the key is held once.
A flush while probe_disable is 1               The flush write itself sets probe_disable from its bit 2. With
                                               bit 2 at 1 the cache is scrubbed as with the bit clear and
                                               every probe still misses. Fills made after the scrub are
                                               kept, and once the bit is cleared the cache hits only on
                                               them. The outputs are the same as without the setting.
============================================== ===============================================================
