.. ============================================================================
.. specification.rst     Temuco-DMM block specification
.. ============================================================================

==========================
Temuco-DMM specification
==========================

1 Design
========

Temuco-DMM is the displacement micromesh decompressor of one ray-tracing core.
Traversal sends it a hit as a micro-triangle index together with the base
triangle's attributes. The block fetches the compressed displacement block from
the L1, decodes only the displacements on the path from the base triangle to
the hit micro-triangle, interpolates the base positions and directions at the
three micro-vertices and returns the three displaced micro-vertices as FP32 to
the intersection unit.

The block is one flat level, top module ``temuco_dmm``, implemented on ASAP7
with clk_core at 943 ps (1.06 GHz) at the SS corner (0.63 V, 100 C). It holds
ten SRAM macros. Its size is set by the number of decode lanes,
``NUM_LANES``, each with its own interpolator. Section 12 gives the lane count
chosen from the first synthesis.

The block sustains one micro-triangle every 3 cycles with two or three lanes
and one every 5 cycles with one lane. A hit whose block is resident and whose
parent sub-triangle is in the ancestor cache, and which finds a lane free at
dispatch, leaves the block at most 18 cycles after it was accepted.

2 Interfaces
============

Every interface is valid/ready on clk_core except the register port, which is
a request/acknowledge port on clk_reg. A transfer takes place at a rising edge
of its clock at which both valid and ready are high. Valid never depends
combinationally on ready. The ports are listed in the following table.

============================== ====== ======= ============================================
Port                           Dir    Edge    Function
============================== ====== ======= ============================================
``hit_valid``                  in     west    Hit request valid
``hit_ready``                  out    west    Hit request ready
``hit_data[543:0]``            in     west    Hit request, section 2.1
``tri_valid``                  out    east    Micro-triangle valid
``tri_ready``                  in     east    Micro-triangle ready
``tri_data[303:0]``            out    east    Micro-triangle, section 2.2
``l1_req_valid``               out    north   L1 read request valid
``l1_req_ready``               in     north   L1 read request ready
``l1_req_data[63:0]``          out    north   L1 read request, section 2.3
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
``clk_reg``                    in     south   Register clock, 4 ns, asynchronous
``rst_core_n``                 in     south   Core reset, asserted low, asynchronous
``rst_reg_n``                  in     south   Register reset, asserted low, asynchronous
``scan_en``                    in     south   Scan shift enable
``test_mode``                  in     south   Test mode, bypasses the reset synchronizers
``scan_in[16:0]``              in     south   Scan chain inputs
``scan_out[16:0]``             out    south   Scan chain outputs
============================== ====== ======= ============================================

2.1 Hit request
---------------

The hit request carries the fields below. Bit 0 of a vector is its least
significant bit. Each vector of three components holds x in its lowest bits,
then y, then z.

=========== ============================================================
Bits        Field
=========== ============================================================
15:0        Hit tag, returned with the output
25:16       Micro-triangle index in curve order (section 4)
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
bits 9:8 for format 2), or when a 128-byte format has block address bit 0 set.
A malformed request is accepted, fetches nothing, sets ``ERROR.malformed`` and
returns an output with its tag and all nine coordinates equal to 0x7FC00000.

2.2 Micro-triangle output
-------------------------

``tri_data`` holds the tag in bits 15:0 and the three micro-vertices in bits
111:16, 207:112 and 303:208, each x, y, z in FP32 from the low bits up. The
vertices come in the corner order of the micro-triangle that section 4
defines, which keeps the base triangle's winding. Outputs of different hits
may leave in any order.

2.3 L1 port
-----------

A read request holds the block address in bits 41:0 and the size in bit 42
(0 for 64 bytes, 1 for 128 bytes). Bits 63:43 are zero. The L1 answers the
requests in order, with two beats for 64 bytes and four for 128, beat k
holding bytes 32k to 32k+31 with byte 32k in bits 7:0. The block keeps at most
eight requests outstanding. ``l1_rsp_ready`` is low while the block buffer
write port is taken.

rst_core_n also resets the L1's pending responses to this block, since the L1
and traversal share that reset in the RT core. A beat that arrives with no
request outstanding is dropped and sets ``ERROR.stray_beat``.

2.4 Register port
-----------------

An access starts when ``reg_req`` is high at a rising edge of clk_reg. The
master holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
until the edge at which ``reg_ack`` is high. ``reg_ack`` is high for exactly
one cycle, and ``reg_rdata`` is valid in that cycle (zero for a write). The
master may start the next access in the cycle after the acknowledge. The
registers are listed in section 9.

3 Block formats
===============

A compressed block is 64 or 128 bytes. Bit b of a block is bit b mod 8 of
byte b/8. Decoded displacements are 11-bit unsigned values (unorm, 0 to
2047).

Format 1 stores the 45 micro-vertex displacements of level 3 as 11-bit
values, vertex k at bits 11k to 11k+10, in the vertex order of section 4.2.

Formats 2 and 3 store the three anchors (the base triangle's corners V0, V1,
V2, 11 bits each at bits 0, 11 and 22) and, for each level, one correction per
new micro-vertex in the order of section 4.2. Corrections are two's
complement. The offsets are given in the following tables.

======= ===================== ===================== ================
Level   Corrections, format 2 Corrections, format 3 New vertices
======= ===================== ===================== ================
1       33, 3 x 11            33, 3 x 11            3
2       66, 9 x 11            66, 9 x 8             9
3       165, 30 x 10          138, 30 x 4           30
4       465, 108 x 5          258, 108 x 2          108
5                             474, 408 x 1          408
======= ===================== ===================== ================

Each level from 2 on may carry four unsigned shifts, one for each vertex
class in the order interior, edge 0, edge 1, edge 2. A level without a shift
field uses shift 0.

======= ===================== =====================
Level   Shifts, format 2      Shifts, format 3
======= ===================== =====================
2                             1014, 4 x 2
3       1018, 4 x 1           1002, 4 x 3
4       1006, 4 x 3           986, 4 x 4
5                             970, 4 x 4
======= ===================== =====================

A new vertex M between decoded vertices A and B takes the value

    M = ((A + B + 1) >> 1) + (sign_extend(c) << s)   modulo 2048

where c is its correction and s the shift of its level and class.

4 Geometry and curve order
==========================

4.1 Lattice and sub-triangles
-----------------------------

At level l the base triangle is divided into 4^l sub-triangles on a lattice
of n = 2^l steps. A micro-vertex has lattice coordinates (i, j), with i, j at
least 0 and i + j at most n. Its barycentric weights are w1 = i/n for V1,
w2 = j/n for V2 and w0 = (n - i - j)/n for V0, so V0 is (0, 0), V1 is (n, 0)
and V2 is (0, n). Coordinates double from one level to the next.

The vertex class is edge 0 when j = 0, edge 1 when i + j = n, edge 2 when
i = 0, and interior otherwise. A vertex new at level l lies on at most one
edge.

The format's level L is 3 for format 1, 4 for format 2 and 5 for format 3. A
hit's micro-triangle is a sub-triangle of level L.

4.2 Vertex order
----------------

Vertices are ordered by rows: j ascending, then i ascending within a row.
Format 1 numbers all 45 vertices of level 3 in this order. The corrections of
level l number only the vertices new at level l (i or j odd in level-l
coordinates) in the same order. With n = 2^l, the index of new vertex (i, j)
is

- for j = 2m: 3m(n - m + 1)/2 + (i - 1)/2
- for j = 2m + 1: 3m(n - m + 1)/2 + (n - 2m)/2 + i

The parents of a new vertex are the two ends of the level l-1 edge that it
halves: (i - 1, j) and (i + 1, j) for i odd and j even, (i, j - 1) and
(i, j + 1) for i even and j odd, and (i + 1, j - 1) and (i - 1, j + 1) for
both odd.

4.3 Curve order
---------------

A sub-triangle has ordered corners (a, b, c). The base triangle is
(V0, V1, V2). With midpoints m_ab, m_bc and m_ca, its four children in curve
order are given in the following table. Every child keeps the parent's
winding.

======= =================== ==========
Child   Corners             Kind
======= =================== ==========
0       (a, m_ab, m_ca)     upright
1       (m_bc, m_ca, m_ab)  middle
2       (m_ca, m_bc, c)     upright
3       (m_ab, b, m_bc)     upright
======= =================== ==========

A micro-triangle index holds two bits a level, the child at level 1 in the
most significant pair: for level L, bits 2L-1:2L-2 select the child at level
1 and bits 1:0 the child at level L. The parent sub-triangle of a hit is the
level L-1 sub-triangle with index (index >> 2). The orientation of a
sub-triangle is 1 when an odd number of middle children lie on its path,
which is when it points the other way from the base triangle.

The three micro-vertices of a hit are the corners (a, b, c) of its
micro-triangle, in that order.

5 Decode
========

A hit needs the displacements of its micro-triangle's three corners. Format 1
reads them directly. For formats 2 and 3 the decode walks the path from a
starting sub-triangle whose corner values are known: the base triangle with
the anchors, or the parent sub-triangle from the ancestor cache. Each level
step takes the three corners, forms the three midpoints by the rule of
section 3 and keeps the corners of the child on the path. A midpoint's value
depends only on its two parents, so every path gives the same value for a
shared vertex.

6 Interpolation
===============

6.1 Number formats
------------------

Arithmetic is IEEE 754 binary32 with round to nearest even and these rules,
which define every output bit:

- A subnormal input (FP32 or FP16) is taken as zero of its sign.
- A NaN input, an infinity times zero, and the sum of infinities of opposite
  signs give the canonical NaN 0x7FC00000.
- A result is rounded to 24 significant bits with an unbounded exponent. If
  the rounded exponent is above 127 the result is the infinity of its sign,
  and if it is below -126 the result is the zero of its sign.
- An exact zero sum of operands of opposite signs is +0. The sign of a zero
  product is the exclusive OR of the operands' signs.
- FP16 values (directions, bias, scale) are converted to FP32 exactly, under
  the first two rules. An FP16 infinity gives the FP32 infinity of its sign.

6.2 Order of operations
-----------------------

For a micro-vertex with lattice coordinates (i, j) at level L, with
N = 2^L, the weights are the exact FP32 values w0 = (N - i - j)/N,
w1 = i/N and w2 = j/N. Its decoded displacement d is converted exactly to
FP32 (fd), and K is 0x3A001002, the FP32 value nearest 1/2047. Each output
coordinate c (x, y, z) is computed in this order, with fmul and fadd each
rounded once:

======= ============================================================
Step    Operation
======= ============================================================
1       p_c = fadd(fadd(fmul(P0_c, w0), fmul(P1_c, w1)), fmul(P2_c, w2))
2       q_c = fadd(fadd(fmul(D0_c, w0), fmul(D1_c, w1)), fmul(D2_c, w2))
3       s = fadd(bias, fmul(scale, fmul(fd, K)))
4       out_c = fadd(p_c, fmul(q_c, s))
======= ============================================================

A vertex shared by two micro-triangles of one base triangle gives the same
output bits in both, because the result depends only on its coordinates and
displacement.

7 Units and pipeline
====================

7.1 Units
---------

The block contains the units in the following table, one module each.

============================ ===================== ==============================================
Unit                         Module                Function
============================ ===================== ==============================================
Request intake, path decode  ``dmm_intake``        Skid buffer, context allocation (64), attribute
                                                   write, malformed check
Block fetch                  ``dmm_block_fetch``   32 block tags, pins, epochs, miss queue, L1
                                                   port, buffer fill, parking and wake-up
Ancestor cache               ``dmm_ancestor_cache`` Probe, fill port, scrub
Dispatch                     ``dmm_dispatch``      Ready queue, lane choice, context read
Decode lane                  ``dmm_decode_lane``   Block copy, correction extraction, level step
Interpolator                 ``dmm_interpolator``  Floating-point interpolation, section 6
Output stage                 ``dmm_output``        Round robin, output register and skid
Registers                    ``dmm_regs``          Register file on clk_core
Register crossing            ``dmm_reg_cdc``       Register port and handshake crossing
Wrappers                     ``sram_256x64``,      Kit macros and cells
                             ``sram_256x34``,
                             ``sram_64x256``,
                             ``clock_gate``,
                             ``sync_2ff``,
                             ``reset_sync``
============================ ===================== ==============================================

7.2 Unloaded pipeline
---------------------

A resident hit whose parent sub-triangle hits in the ancestor cache and which
finds a lane free follows the schedule below. Cycle 0 is the clock edge that
accepts the hit.

======= ==============================================================
Cycle   Step
======= ==============================================================
0       Hit accepted into the intake register
1       Malformed check, context allocated, attributes written
2       Block tag lookup gives the slot, pin count incremented
3       Cache probe: tag and data read, four-way compare, way select
4       Dispatch to a lane, context read issued
5 to 6  Missing block words read into the lane, two a cycle
7       Level step
8 to 15 Interpolator
16      Output register, ``tri_valid`` high
======= ==============================================================

A context read wins the context macros over an intake write. The intake then
holds its write and lowers ``hit_ready`` while it holds one.

7.3 Interpolator interface
--------------------------

The interpolator accepts one micro-triangle every four cycles at most. All its
inputs stay stable in the accept cycle and the two cycles after it, in which
the three vertices enter its pipeline one a cycle. ``out_valid`` rises at
most seven cycles after the accept cycle when the output is not stalled. A
low ``out_ready`` stalls its whole pipeline.

8 Memories
==========

The ten macros are the kit's fakeram views behind the wrappers, as in the
following table. A macro reads one cycle after the clock edge that samples
its address, and gives unknown data in a cycle after it was not enabled, so a
read result is used or registered in the cycle that it appears.

==================== ========= ================ ================= =====================================
Function             Instances Kit macro        Size (um)         Organization
==================== ========= ================ ================= =====================================
Block buffer         2         fakeram_256x64   16.72 x 42.0      Slot s word w in macro w mod 2 at
                                                                  address 8s + w/2
Ancestor cache data  4         fakeram7_256x34  8.93 x 42.0       Way k in macro k: corners a, b, c at
                                                                  bits 10:0, 21:11, 32:22; orientation
                                                                  at bit 33
Ancestor cache tags  2         fakeram_256x64   16.72 x 42.0      Ways 0 and 1 in macro 0, ways 2 and 3
                                                                  in macro 1, 32 bits a way
Request context      2         fakeram7_64x256  33.25 x 46.8      Context n at address n, 512 bits
==================== ========= ================ ================= =====================================

9 Registers
===========

The registers are listed below. Addresses are byte addresses of 32-bit
registers. Other addresses read zero and ignore writes. Every setting is held
on clk_core. A read fetches the core's value through the crossing.

======= ========== ====== =========================================================
Address Name       Access Fields
======= ========== ====== =========================================================
0x0000  ID         RO     31:16 0x444D, 15:8 version 1, 7:0 ``NUM_LANES``
0x0004  CONTROL    RW     0 enable (reset 1), 1 flush (write 1, reads 0)
0x0008  STATUS     RO     0 busy, 1 scrub active, 14:8 contexts in use
0x000C  ERROR      W1C    0 stray_beat, 1 malformed
0x0010  HITS       RO     Hits accepted
0x0014  TRIANGLES  RO     Micro-triangles sent
0x0018  MISSES     RO     Block misses (L1 requests sent)
0x001C  PROBE_HITS RO     Ancestor-cache probe hits
0x0020  PROBE_MISS RO     Ancestor-cache probe misses
======= ========== ====== =========================================================

With ``CONTROL.enable`` low, ``hit_ready`` stays low and requests in flight
complete. A write of 1 to ``CONTROL.flush`` stops every block tag from
matching, pinned and filling slots included, which then serve only the
requests already attached to them, and starts a scrub of the ancestor cache.
The write is acknowledged once no tag can match and probes miss. Event
counters wrap and are cleared by a core reset.

10 Clocks, resets and test
==========================

10.1 Clocks
-----------

clk_core (943 ps) and clk_reg (4 ns) are asynchronous. The register port
crosses by a toggle handshake through ``sync_2ff`` in both directions, with
the data held stable while the toggle crosses.

10.2 Resets
-----------

Each reset is asserted asynchronously and released through ``reset_sync`` in
its own domain. Every other register has a synchronous reset or none. Each
reset is also carried into the other domain by a ``reset_sync`` followed by a
``sync_2ff``, so that the other domain sees both its assertion and its release
on its own clock edge. Either reset resets both halves of the crossing.

A clk_core reset empties the block. Requests in flight are dropped, settings
return to their defaults, block and cache tags become invalid, and
``hit_ready`` and ``l1_rsp_ready`` stay low until a 256-cycle scrub of the tag
macros has ended. Every clock gate's enable includes its domain's reset and
any invalidate, so that gated registers see them.

A clk_reg reset alone leaves the settings and the traffic untouched. While
clk_core or the crossing is in reset, ``reg_ack`` stays low. An access that
is waiting then is performed once after the reset has ended and is
acknowledged then.

10.3 Test
---------

The modes are ``func`` (``scan_en`` 0, ``test_mode`` 0) and ``shift`` (both 1,
both clocks at 10 ns). ``test_mode`` bypasses the reset synchronizers. Scan is
full, with 16 chains on clk_core and one on clk_reg, balanced by count and
stitched by placement. The reset synchronizers' flip-flops have an
asynchronous clear and stay out of the chains, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test enable.
