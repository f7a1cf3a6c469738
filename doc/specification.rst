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
``NUM_LANES``, each with its own interpolator. Releases 1.0 to 1.5 have one
lane, and release 2.0 has two (section 13).

The block sustains one micro-triangle every 3 cycles with two lanes and one
every 5 cycles with one lane for resident hits offered in every cycle, of
format 1 or with their parent sub-triangle in the ancestor cache. A hit of
format 2 or 3 whose block is resident and whose parent sub-triangle is in
the ancestor cache, and which finds a lane free at dispatch, leaves the
block at most 18 cycles after it was accepted, also while the other lane
reads the block buffer or a fill arrives (section 7.2).
Three lanes are accepted by the RTL but were not built, and do not keep
that bound (section 13.1). Both
figures hold with the ancestor cache enabled (``CONTROL.probe_disable`` clear)
and the intake not halted (section 9).

This specification describes version 3 of the block (ID bits 15:8). Version 2
lacks only the ``halt_on_error`` setting of section 9, and version 1 lacks the
``probe_disable`` setting of section 5 as well. Release 1.3 keeps version 2
and its register interface, and gives each SRAM macro a clock gate of its own
(sections 8, 12.5 and 13.4). Release 1.5 is version 3, made by a metal-only
ECO on the routed database of release 1.4, which is version 2. The main
line's RTL, testbench, model and vectors are those of version 3, and its ID
reads lane count 2.

2 Interfaces
============

The block has four valid/ready interfaces on clk_core and a request/
acknowledge register port on clk_reg, as in the following table. Their ports,
fields, registers and ordering rules are given in the Temuco-DMM interface
description, which is the reference for verification.

=============================== ======= ======================= =========
Interface                       Edge    Data                    Budget
=============================== ======= ======================= =========
Hit request (traversal)         west    544 bits                420 ps
Micro-triangle output           east    304 bits                380 ps
L1 read request and response    north   64 and 256 bits         500 ps
Register port (clk_reg)         south   16-bit address, 32 bits 1.6 ns
Clocks, resets, scan            south
=============================== ======= ======================= =========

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

Micro-vertices follow the order of the displacement micromap standard
(VK_NV_displacement_micromap, section "Displacement Micromap Encoding"),
level by level: first the anchors (0, 0), (n, 0) and (0, n), then the
vertices new at each level. The vertices new at level l are taken from the
upright sub-triangles of level l-1 in curve order (section 4.3). The upright
sub-triangle with its lower-left corner at (x, y) gives (2x, 2y+1),
(2x+1, 2y+1) and (2x+1, 2y) in level-l coordinates, the midpoints of its left
edge, its long edge and its lower edge. Every edge of level l-1 belongs to
exactly one upright sub-triangle, so every new vertex appears once.

Format 1 numbers all 45 vertices of level 3 in this order, as in the following
table (vertex of each field, in level-3 coordinates).

========= ==================================================================
Fields    Vertices
========= ==================================================================
0 to 2    (0,0) (8,0) (0,8)
3 to 5    (0,4) (4,4) (4,0)
6 to 14   (0,2) (2,2) (2,0) (4,2) (6,2) (6,0) (0,6) (2,6) (2,4)
15 to 26  (0,1) (1,1) (1,0) (2,1) (3,1) (3,0) (0,3) (1,3) (1,2) (2,3) (3,3)
          (3,2)
27 to 44  (4,1) (5,1) (5,0) (6,1) (7,1) (7,0) (4,3) (5,3) (5,2) (2,5) (3,5)
          (3,4) (0,5) (1,5) (1,4) (0,7) (1,7) (1,6)
========= ==================================================================

The corrections of level l number only the vertices new at level l, in the
same order. With r the rank of an upright sub-triangle of level l-1 among
the upright sub-triangles of that level in curve order, its three new
vertices take indices 3r, 3r + 1 and 3r + 2. Level l-1 has (4^(l-1) +
2^(l-1))/2 upright sub-triangles.

The parents of a new vertex are the two ends of the level l-1 edge that it
halves: (i - 1, j) and (i + 1, j) for i odd and j even, (i, j - 1) and
(i, j + 1) for i even and j odd, and (i + 1, j - 1) and (i - 1, j + 1) for
both odd.

4.3 Curve order
---------------

The curve is the one of the opacity micromap standard (VK_EXT_opacity_micromap,
section "Ray Opacity Micromap"), which the displacement micromap standard
uses for both micro-triangles and micro-vertices. It is purely hierarchical:
a sub-triangle's children take four consecutive indices, and the curve
traverses the child nearest vertex 0, then the middle child with ordering
flipped, then the child nearest vertex 1, then the child nearest vertex 2
with ordering flipped.

A sub-triangle has ordered corners (a, b, c), which are the port's corner
order. In an upright sub-triangle a is the lower-left corner, b is one step
along i and c one step along j. In an inverted one a is the upper-right
corner, b is one step back along i and c one step back along j. The base
triangle is (V0, V1, V2). With midpoints m_ab, m_bc and m_ca, a sub-triangle
has the children in the following table. Every child keeps the parent's
winding.

============ =================== ===========
Child        Corners             Orientation
============ =================== ===========
Near a       (a, m_ab, m_ca)     as parent
Middle       (m_bc, m_ca, m_ab)  opposite
Near b       (m_ab, b, m_bc)     as parent
Near c       (m_ca, m_bc, c)     as parent
============ =================== ===========

Each sub-triangle also has a flip bit, 0 for the base triangle. The curve
takes the children in the order of the following table, and a child's flip
bit is its parent's, inverted for the children at positions 1 and 3. A
flipped sub-triangle swaps the roles of its corners a and b in the curve, so
it starts near b.

======== ============ ============ ===============
Position Flip 0       Flip 1       Child's flip
======== ============ ============ ===============
0        Near a       Near b       as parent
1        Middle       Middle       inverted
2        Near b       Near a       as parent
3        Near c       Near c       inverted
======== ============ ============ ===============

A micro-triangle index holds two bits a level, the position at level 1 in the
most significant pair: for level L, bits 2L-1:2L-2 select the position at
level 1 and bits 1:0 the position at level L. The parent sub-triangle of a
hit is the level L-1 sub-triangle with index (index >> 2). The orientation of
a sub-triangle is 1 when an odd number of middle children lie on its path,
which is when it points the other way from the base triangle.

The intake converts each index into its path of children (near a, middle,
near b, near c), which depends only on the index, so the rest of the block
works on that path. The three micro-vertices of a hit are the corners
(a, b, c) of its micro-triangle, in that order.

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

The ancestor cache is probed with the parent sub-triangle of every hit of
formats 2 and 3. A hit starts from the cached corners when the probe hits and
from the anchors when it misses, and the lane fills the cache with the parent
when its walk reaches it. Format 1 makes no probe.

Setting ``CONTROL.probe_disable`` (bit 2) turns every probe into a miss, so
every walk starts from the anchors and the cache's data takes no part in any
result. It is meant for bring-up and debug. The outputs are the same bit for
bit, because a cached parent holds exactly the corners that the walk
computes. Fills go on while the bit is set, so the cache hits again as soon
as it is cleared. ``PROBE_HITS`` does not count while the bit is set, and
``PROBE_MISS`` counts every probe. A probe in flight when the bit changes may
return either result and is counted as the one it returns, with the same
output.

The miss is forced at the probe compare. The register that marks a compare
as reading the macros (``compare_read``) is loaded with the probe's read
enable only while ``probe_disable`` is 0. A cleared ``compare_read`` empties
the four-way match, so the hit flag and the corners of the result are 0. The
result's valid (``compare_valid``, ``probe_result_valid``) is left as it is,
so every probe still returns its result in the same cycle, and the dispatch
and the lane take it as a miss. Clearing the valid instead would leave the
lane waiting for a result that never comes, and the block would stop taking
hits once its contexts ran out. The tag and data macros are still read for
the probe.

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

============================ ==================================== ==================================================
Unit                         Module                               Function
============================ ==================================== ==================================================
Request intake, path decode  ``dmm_intake``                       Intake register, context allocation (64),
                                                                  attribute write, malformed check, block-tag
                                                                  compare
Block fetch                  ``dmm_block_fetch``                  32 block tags, pins, epochs, miss queue, L1 port,
                                                                  buffer fill, parking and wake-up, 64-entry retry
                                                                  queue, correction offsets of a resident token
Ancestor cache               ``dmm_ancestor_cache``               Probe, shared fill port with tag reread and deferred write, scrub
Dispatch                     ``dmm_dispatch``                     Ready queue with resident tokens first, lane choice
Decode lane                  ``dmm_decode_lane``                  Block copy, context read, correction extraction,
                                                                  level step
Path decode                  ``dmm_path_origin``,                 Lattice positions, field bit offsets (a table
                             ``dmm_path_fields``,                 that ``scripts/gen_path_fields.py`` writes) and
                             ``dmm_path_classes``                 vertex classes of a path
Interpolator                 ``dmm_interpolator``, ``dmm_fp_*``   Floating-point interpolation, section 6
Output stage                 ``dmm_output``                       Round robin, output register and skid
Registers                    ``dmm_regs``                         Register file on clk_core
Register crossing            ``dmm_reg_cdc``                      Register port, handshake crossing, reset copies
Wrappers                     ``sram_256x64``, ``sram_256x34``,    Kit macros and cells
                             ``sram_64x256``, ``clock_gate``,
                             ``sync_2ff``, ``reset_sync``
============================ ==================================== ==================================================

7.2 Unloaded pipeline
---------------------

A resident hit whose parent sub-triangle hits in the ancestor cache and which
finds the lane free follows the schedule below. Cycle 0 is the clock edge that
accepts the hit, and cycle n the n-th edge after it. The latency of a hit is
the number of the edge that raises ``tri_valid`` for it. It is at most 18.

======= ==============================================================
Cycle   Step
======= ==============================================================
0       Hit accepted into the intake register
1       Malformed check, context allocated, attributes written, block
        tags compared
2       Block tag hit resolved from the registered compare, slot
        chosen, pin count incremented, correction offsets registered
3       Cache probe issued
4       Dispatch to the lane, first block-word round of the entry
5       Context read issued, probe result registered, block words read
        or extracted
6       Level step
7       Interpolator accept
8 to 14 Interpolator
15      Output register, ``tri_valid`` high
======= ==============================================================

The lane reads the block words that its step needs in rounds of two, one
from each block-buffer macro. The first round is read at the dispatch edge
from the dispatched entry and skips words already in the lane's copy, and
each further round adds one cycle. The worst layouts take three rounds, in
cycles 4 to 6, and leave at cycle 17: format 2, indices 16 to 19 (words 7, 9
and 15 in the odd macro and word 8 in the even one) and 144 to 147, and
format 3, indices 256 to 259 and 264 to 267 (words 9, 13 and 15 in the odd
macro) and 428 to 431, 432 to 435 and 444 to 447. While the
probe result is out, the entry's words go before the anchors that a walk
from them would need. The intake takes at most one hit every two cycles. A
context read wins the context macros over an intake write, and the intake
then holds its write and lowers ``hit_ready``.

Each block-buffer macro serves one read a cycle, and it goes to the lane
whose request has the highest class: the words of a resident parent-hit or
format-1 entry, its dispatch round included, then the words of a walk step
with the anchors that a pending probe may need, then background words that
complete the lane's copy. Among lanes of one class the lane whose request
started first is served, and a lane that starts in that cycle counts as the
latest. Two resident parent hits accepted two cycles apart in two lanes
therefore leave by cycles 17 and 18.

A fill beat is written into both block-buffer macros in two cycles, and the
block holds up to two beats. The entry-class reads go before a beat's
write, which waits in every cycle in which a lane reads such words. A write
that has waited eight cycles in a row goes ahead of every read, so a beat
waits at most eight cycles for each of its write cycles. A request that a
fill has woken reads its entry words in the walk class.

Dispatch serves a resident token ahead of woken tokens. A resident token
with no older resident token waiting enters the probe stage in the cycle
that it arrives, also while woken tokens wait in the queue, table or origin
stage. A woken token in the probe stage that a resident token passes goes
first at the next move, so it waits for one resident token at most.
Resident tokens keep their order among themselves. The ancestor cache takes
a probe in every cycle, so a probe never waits for a fill (section 11.2).

The 18-cycle bound applies with ``CONTROL.probe_disable`` clear. While it is
set, every hit of formats 2 and 3 has the latency of a probe miss, which
walks from the anchors one level a cycle and reads the block words that each
level needs.

7.3 Interpolator interface
--------------------------

The interpolator takes one micro-vertex a cycle, its three coordinates in
parallel, and accepts one micro-triangle every four cycles at most. Its
inputs come straight from registers of the lane and stay stable in the
accept cycle and the two cycles after it, in which the three vertices enter
its pipeline. ``out_valid`` rises at most eight cycles after the accept cycle
when the output is not stalled. The pipeline stalls only when a finished
third vertex finds the output register full, and ``in_ready`` is low while
``out_valid`` is high and a third vertex is within reach of the last stage,
so a stall never falls on a cycle in which a vertex enters.

8 Memories
==========

The ten macros are the kit's fakeram views behind the wrappers, as in the
following table. A macro reads one cycle after the clock edge that samples
its address, and an ungated macro gives unknown data in a cycle after it was
not enabled, so a read result is used or registered in the cycle that it
appears.

The kit's views charge 1.345 pJ at each rising and each falling clock edge
whether or not the macro is enabled. Each wrapper therefore takes its
macro's clock through a clock gate of its own (``clock_gate``, the kit's
ICG), whose enable is the signal on the macro's CE pin: ``tag_enable`` for
the tag pair, each data way's enable, each block-buffer bank's enable
(a fill beat or its own read port) and ``context_enable`` for the context
pair. The test enable is ``scan_en``, as on every other gate. CE stays
connected, so the gate removes only the edges of idle cycles, and with the
gate held open the function is unchanged. A gated macro gets no edge in a
cycle in which it is not enabled, and its read data then hold; the design
still uses a read result only in the cycle that it appears. Each wrapper
asserts in simulation that CE is never high on an edge that its gate
stops. The enable is CE itself, not a copy registered a cycle earlier: the
enable paths keep more than 100 ps at SS with the gate's clock pin a gate's
delay ahead of the macro (section 12.5).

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

The register map is given in the Temuco-DMM interface description, section
6. Every setting is held on clk_core, and the clk_reg side holds no copy: a
read fetches the core's value through the crossing. The settings are
``enable``, ``probe_disable`` and ``halt_on_error`` in ``dmm_regs``, all
loaded by every CONTROL write from its bits 0, 2 and 3. A core reset returns
them to their reset values (``enable`` 1, the others 0), and a clk_reg reset
alone leaves them. A flush stops every block
tag from matching, pinned and filling slots included, which then serve only
the requests already attached to them, and starts a scrub of the ancestor
cache. The flush write is acknowledged once no tag can match and probes miss.

``halt_on_error`` stops the intake while an ``ERROR`` bit is set, so that
debug software finds the block's state as the first protocol error left it
(interface description, section 6.3). ``dmm_regs`` forms the halt as
``halt_on_error`` and the OR of the two error flags, and the intake takes it
into the D input of ``hit_ready_register`` beside ``enable``, ``init_done``
and the intake's fullness. Nothing else in the block sees the halt, so hits
already taken complete, and outputs, L1 responses and counters go on. Because
``hit_ready`` is that register, it falls one cycle after the flag register
rises, and a hit offered in that cycle is still taken. The halt is the OR of
the flags as they stand, so clearing the last flag or the setting ends it.

10 Clocks, resets and test
==========================

10.1 Clocks
-----------

clk_core (943 ps) and clk_reg (4 ns) are asynchronous. The register port
crosses by a toggle handshake through ``sync_2ff`` in both directions, with
the data held stable while the toggle crosses. The write data is held in
``held_wdata`` on clk_reg and taken into ``access_wdata`` on clk_core on the
synchronized toggle, all 32 bits under the same rule. The ``probe_disable``
and ``halt_on_error`` writes cross as bits 2 and 3 of ``held_wdata`` and
``access_wdata``, with no crossing of their own.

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

A clk_reg reset alone leaves the settings, the error flags and the traffic
untouched, so a halt on error goes on through it. While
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
synchronizer's first stage. Clock gates take ``scan_en`` as their test enable;
the SRAM clock gates, like the others, are not scan elements.

11 Protocol rules from the model checks
=======================================

The block-fetch protocol and the ancestor-cache pipeline were model-checked
in Murphi (``make model``) before their RTL was written, and the two-lane
runs were brought to the RTL of release 2.0 at its freeze. The rules below
come from the models, and the RTL follows them.

11.1 Block fetch
----------------

- A tag written by an allocation is seen by the next lookup, so a block never
  occupies two slots.
- A parked retry takes the lookup ahead of a new request whenever it can go
  on. A new miss never takes a slot while an older retry is parked, and a
  retry that parks again keeps its place. A retry that hits a valid slot
  enters dispatch as a woken token.
- Replacement takes a slot that was invalid in the cycle before the lookup
  while there is one, and otherwise any valid unpinned slot; without the
  second rule the lookup deadlocks with all slots valid. A pinned or filling
  slot is never taken.
- Pins are counted a cycle after the lookup, and two lanes can unpin one
  slot in one cycle, so the count must take both.
- A flush clears the match of every slot. A pinned or filling slot serves the
  requests already attached and is freed when its last pin drops. It never
  matches again, also when its fill completes after the flush, and its
  miss-queue entry stays so that the L1's answers still line up.
- The flush acknowledge promises only that no old tag can match and that the
  scrub has started. A request attached to a flushed slot can still fill the
  ancestor cache after the scrub, under its old slot and epoch. Such an entry
  is never hit, because the slot takes a new epoch before a new request uses
  it.
- On an epoch wrap the ancestor scrub starts and every lane copy of that
  slot is invalidated at the allocation, before the new block can be used.
  Lane copies of other slots keep their words.
- A core reset sets every epoch to 0, so the scrub after reset and the
  invalidation of the lane copies at reset are both required.
- Beats are counted against the head entry's own size. Each beat is held in
  one of two beat registers and written into both block-buffer macros in two
  cycles. ``l1_rsp_ready`` is a register that is high only when at most one
  beat is held after the edge.
- A beat's write waits in every cycle in which a lane asks for entry-class
  words, and goes ahead of every read once it has waited eight cycles in a
  row. A read that the write displaces is asked again in the next cycle.
- The slot becomes valid, and every request parked on it is woken, in the
  cycle after the last write of its last beat. A lookup that hits the slot
  in that cycle is not parked.
- Each block-buffer macro serves one read a cycle. It goes to the request
  of the highest class (entry words of a resident token, then walk words,
  then background words), and within a class to the lane that started
  first. A lane that starts in the cycle is the youngest, and its first
  round is read in that cycle. Woken tokens read in the walk class, and so
  does a resident token that waited in the ready queue behind other tokens.
- Dispatch takes a resident token ahead of woken tokens. A woken token in the
  probe stage is passed by one resident token at most, and resident tokens
  keep their order.

11.2 Ancestor cache
-------------------

- A probe is taken in every cycle. A fill is granted in a cycle without a
  probe and without another fill in flight, lowest lane first, so one fill
  is in flight at a time. The wait for a grant has no bound, since the
  probe stage can issue a probe in every cycle; a fill that waits only
  holds its lane's fill register, and a lane drops a new fill while its
  register is full.
- The granted fill rereads both tag words. In the next cycle the new tag
  words and the victim way are registered. Tags and data are then written
  together in the first later cycle without a probe, so a probe never sees
  a tag without its data. The replacement pointer lives in word 0, so both
  words are written on every accepted fill.
- Nothing else writes the set while the update waits. A scrub drops it.
- A fill whose key is already present writes nothing and leaves the pointer.
- A fill whose epoch is no longer the slot's is dropped at its grant. A fill
  carries the epoch read at the block lookup, not the slot's epoch at its
  write.
- A probe of the in-flight fill's key, issued while the fill is being
  reread or waits for its write, is given the fill's data and counts as a
  hit. A probe of a key that is in the tags, or in the fill in flight, hits.
- A scrub start drops every fill waiting in a lane register and the update
  in flight, and fills made during the scrub are dropped. A probe compare
  in a scrub cycle misses.
- Each lane has one fill register. A new fill is dropped while it is full, so
  a lane never stalls for the fill port.

11.3 What the models cover
--------------------------

There are four models. The one-lane models describe the protocol at the
level of messages. The two-lane models describe the RTL cycle by cycle, with
only its own stalls and bypasses. Every run below was made with
``model/murphi/run_models.sh`` at four threads (runs, record 20).

============================ ============ ============ ======= ============================
Run                          States       Rules        Time    Checks
============================ ============ ============ ======= ============================
block_fetch                  844,736      4,217,374    23 s    one lane, flush, copies
ancestor_cache               154,030      1,018,725    7 s     one lane, fill port of 1.x
block_fetch_two_lane         5,705,225    24,309,140   168 s   3 contexts, safety
block_fetch_two_lane_drain   574,682      1,900,796    56 s    2 contexts, with drain
ancestor_cache_two_lane      108,194      1,104,669    9 s     two lanes' fills, forwarding
============================ ============ ============ ======= ============================

The one-lane ancestor-cache model still describes the fill port of releases
1.0 to 1.5, in which a probe waits behind a fill's tag write and the data
is written a cycle after its tag. It passes, but it no longer matches the
RTL at any lane count; the two-lane model checks the frozen fill port.

The two-lane block-fetch model has two slots, a two-entry miss queue, three
blocks, two lanes and a 1-bit epoch. It checks the following:

- pin counts against the attached requests
- slot ownership, one slot per block, and no refill while pinned
- the data of every read and of every lane copy
- one read a macro a cycle
- the order of resident tokens, and one pass at most of a woken token
- the wait of a beat's write
- the drain, at two contexts only

Its cuts are as follows:

- A slot holds one word in each macro. The word stands for every row and is
  written by the last write of the last beat.
- Every fill is one beat of two write cycles. The two- and four-beat count
  is checked in the one-lane model.
- The age limit of a beat's write is one cycle, not eight. The model never
  produces more than two entry-class read cycles in a row, so a limit of
  two was never reached. The value eight is not checked by the model.
- The probe stage and the dispatch head are one step, and the table and
  origin stages are left out.
- A resident token is taken in its lookup cycle, and woken tokens enter
  dispatch together in the fill-end cycle.
- A step needs at most one round, so the three-round worst case is not in
  the model, and the anchor reads of a pending probe are not either.
- Flush is left out, since the one-lane run checks it.
- The drain is checked at two contexts, because at three the liveness pass
  alone runs past five minutes.
- The two beat registers never overflow with one-beat fills and two misses,
  so the ``l1_rsp_ready`` rule is not checked by the model.

The two-lane ancestor-cache model has two sets, of which one is used, one
key for each slot and epoch, a 1-bit epoch, and one refilled slot. It
checks the following:

- corners returned on a hit and on a forward
- one key per set, and the replacement pointer
- single access to each macro in a cycle, so a probe never waits
- a hit for every probe of a held or in-flight key
- the drain after disturbances stop

A core reset is made at power-up only. The fill-grant wait is not bounded.

Each of these fault variants must fail:

- two unpins of one slot counted as one
- a beat's write without its forced turn
- a fill without its present check
- a data word written a cycle after its tag
- a probe without forwarding

The RTL's epoch is 12 bits and is not a parameter, so no run of the
sign-off bench reaches a wrap (about 131,000 misses). The epoch-wrap bench
of section 14 sets a slot's epoch to its last value and checks the scrub and
the lane copies on the RTL itself.

The models' writer decided the following:

- The pin is counted a cycle late and the victim is chosen a cycle ahead.
- A woken token is passed by one resident token at most.
- The block words become readable only after the last write.
- Forwarding is judged against the hit that the probe would have found had
  it waited for the write.
- A probe is offered only when a lane can take its result.

12 Floorplan
============

12.1 Outline
------------

The outline is a rectangle 1.5 times as tall as wide, with its origin at the
kit's track origin. Utilization is the synthesized standard-cell area without
padding, plus the macro area, over the core area, the rows' extent. The
floorplan stage computes the outline from the netlist at a starting
utilization of 56% until RTL freeze, and the frozen outline then holds.

At RTL freeze (runs, record 20) the two-lane netlist has 142,635 cells of
19,112.7 um2 and the ten macros 7,421.4 um2. At 56% the core needs 47,382
um2, so the die is 177.714 um wide (3,291 sites of 0.054 um) and 266.490
um tall (987 rows of 0.270 um), 47,359.0 um2, at the kit's track origin. The
core leaves the first and last row empty (177.714 x 265.950 um), and the
utilization of the frozen floorplan is 56.14% of it. The configuration holds this area as a goal, and a
later change of the outline needs a run record with its cause. The plan's
estimate of 186 x 279 um assumed 21,700 um2 of cells, and the first two-lane
synthesis (140,030 cells, 18,777.1 um2) gave 176.580 x 264.870 um. The
one-lane block (releases 1.0 to 1.5) was 152.280 x 228.420 um.

The core fills the die's width but leaves the first and last placement row of
the die empty. A cell's layout reaches 22 nm past its row (gate cut) and 9 nm
(M1), and the rails and their via stacks are centred on the row edges, so
rows that fill the die put shapes past its north and south edges, where an
abutted neighbour lies. Rows, rails and the grid stay inside the core; only
the edge pins reach the die edge. Every shape of the merged GDS must lie
inside the outline (``make check-outline``, and the hand-off stops on a
miss).

12.2 Macros and pins
--------------------

The fakeram pins all lie on one side edge on M4, so the macros stand in pairs
that face an 8 um channel, the west macro of each pair mirrored (MY) and the
east one in R0. The rows stand 20 placement rows (5.4 um) in from the north
and south die edges, which leaves the edge pins room to reach the logic.

- North row: ancestor-cache data ways 0 and 1, the tag pair in the middle,
  then data ways 2 and 3, under the L1 pins, so that the probe's four-way
  compare sits between the tag and data macros.
- South row: the request-context pair under the intake on the west, the
  block-buffer pair at the east end.

The logic fills the band between the rows, from the hit pins on the west
edge (on M4, between the rows, off the reserved tracks) to the output pins on
the east edge. The block buffer's read data is valid for one cycle and lies
on the parent-hit path, which has no spare cycle, so the block copy and
extract stage of each lane (1,073 registers) are held in a box of 36 x 18
um directly above the block-buffer pair, the two lanes side by side and
lane 0 to the west. The placer keeps every other cell out of such a box, so
the box is sized for the registers alone, at about 66% density. The rest of
each lane, its interpolator and the output stage are placed freely. The
registered probe result travels from the north row to the lanes.

The L1 pins lie on the north edge, and the register port, clocks, resets and
scan on the south edge, all on M5. The output pins lie on the east edge on
M4, between the macro rows. Each of these edges keeps the order that the pin
placer gave its pins in release 1.0, whose table the floorplan stage reads,
and the pins are spread evenly over the edge: the north and south pins from
2 um inside each corner, on M5 tracks at least 0.1 um clear of the M5
straps, and the east pins over the band between the macro rows. Section 3 of
the integration notes gives the pin table of the derivative.

12.3 Manufacturability rules
----------------------------

The rules below are built by script from the installed kit and only tighten
it.

- Every fourth M6 and M7 track, counting from the kit's track 0 at the die
  origin, is reserved for the GPU's wires over the block and covered by a
  routing blockage. No shape of the block may lie on one, or nearer to a
  minimum-width (32 nm) wire on it than the kit's rules allow: the spacing
  table asks 32 nm between minimum-width shapes and 72 nm from any shape
  wider than 33 nm, and the end-of-line rules ask no more here. With two
  reserved tracks 0.256 um apart, any M6 or M7 shape wider than the minimum
  closes the reserved track beside it.
- On every clock (clk_core and clk_reg), the trunk nets, from the clock
  port through the buffers above the clock gates, route on M5 and M6 only,
  and the leaf nets route on M2 to M4, apart from pin access.
- One site of padding is kept on each side of every scan flip-flop, clock
  gate and cell with five or more signal pins, found by query of the
  libraries.

The conformance report (``make check-conformance``) counts, on the routed
database and for each clock, trunk wirelength off M5 and M6 and leaf
wirelength off M2 to M4 beyond 0.5 um of pin access, listed
cells without their padding, and closed reserved tracks with their closed
length per layer. Each count must be zero.

12.4 Power grid
---------------

The grid has M1 and M2 rails on the rows, M5 straps 0.216 um wide at a
10.8 um pitch, bundles on M6 and M7, and a mesh of 1.6 um straps on M8 and M9
at a 10.8 um pitch, fed at the block's M9 pins, which are the M9 straps
themselves. The macros join it through M5 straps at a 2.7 um pitch over
their M4 supply pins.

The kit allows M6 and M7 shapes of 32 nm or of 160 nm and up, and a 160 nm
strap closes the reserved track on each side of it (12.3). Release 1.0 had
such straps on M6 at a 10.24 um pitch and on M7 at 5.12 um, which closed 94
of the 893 M6 and 120 of the 595 M7 reserved tracks. Each M6 and M7 strap is
therefore a bundle:

- Three 32 nm wires of one net on the three free tracks between two reserved
  tracks, 32 nm apart and never joined into a wider shape; the outer wires
  stand 32 nm from the reserved tracks, the least the kit allows. A bundle
  takes the same three tracks of signal room that a 160 nm strap took.
- V6 cuts at alternate squares of the nine crossings of an M6 and an M7
  bundle of one net. Cuts 64 nm apart on a 32 nm cut would stand 32 nm
  apart, where the kit asks 34 nm in its LEF and 45 nm in its deck; the
  diagonal of a checkerboard is 45.3 nm. A five-cut crossing joins the outer
  wires only to each other and the middle wires only to each other, so the
  crossings alternate between the five-cut and the four-cut square, and every
  middle wire reaches the outer ones.
- V5 cuts (M5 strap to M6 bundle) and V7 cuts (M7 bundle to M8 strap) on the
  two outer wires of a bundle only, 78 nm apart along the strap: three V5
  cuts on each outer wire at each M5 strap, 21 V7 cuts on each outer wire at
  each M8 strap.

A bundle holds 0.096 um of metal against 0.160 um for one strap. At the 1.0
pitches that would have raised the static drop to about 2.7% on VSS, so the
M6 bundles stand at half the 1.0 pitch: one bundle of each net every
5.12 um on both layers, the other net's midway, which gives M6 1.2 times and
M7 0.6 times the 1.0 metal per unit of block. Every macro, the narrowest
8.9 um wide and 42 um tall, has at least one M7 bundle and eight M6 bundles
of each net over it, so the east-edge cache-data macro that set the 1.0
drop (runs, record 06) draws from both supplies on its own M7 bundles. Per
rail the block draws about 107 mA (74.6 mW at 0.7 V in the release 1.0 run);
spread over 30 M7 and 45 M6 bundles of a net, that is on average about
3.6 mA for each M7 bundle and 2.4 mA for each M6 bundle, and the kit gives no
current limits for these layers. The static drop is held to about 2.7% per rail with
2.0 mW for each 256x64 and 64x256 macro and 1.2 mW for each 256x34 macro,
16.8 mW of macros in all; release 1.1 measured 1.44% on VDD and 1.53% on VSS
(runs, record 15).

The two-lane outline takes the same rules, and the power grid stage derives
the straps and bundles from the outline and the macro places by query. On
the two-lane die of 177.714 x 266.490 um the grid has 52 M6 bundles of
each net and 35 M7 bundles of VDD and 34 of VSS, and the block draws 76.3 mW in the workload against
50.7 mW at one lane, with the same 16.8 mW of macros in the drop analysis.
Layout 20 E measured 1.99% on VDD and 2.83% on VSS (runs, record 20), the
worst VSS drop at the west end of the band above the context pair. The 3%
limit leaves 0.17 points on VSS, so closure must not add supply load there
without a look at the drop map.

12.5 Clock tree
---------------

The tree is built with trunks on M5 and M6 and leaf nets on M2 to M4.
Flip-flops and clock buffers are LVT. Skew is counted over every clk_core
sink, register clock pins and SRAM clock pins alike (the clock gates are not
sinks), as late arrivals at SS with the constraints' derates: at most 80 ps,
with an aim of 40 ps. The tree builder's own target is 30 ps, which leaves
room for routing.

The SRAM clock gates leave the clock while the register tree is built and
join it after, each where its macro pin comes nearest the planned offset:
10 ps after the registers' mean arrival, within 4 ps as the tree stage
estimates it. A gate joins a clock net whose driver stands within 25 um, or
takes a branch buffer of its own beside a driver up to 100 um away, so that
no clock net carries a long branch among its other loads. Layout 03 I of
releases 1.1 and 1.2 hung the leaf buffers of the context and block-buffer
macros on one trunk net beside two leaf buffers of registers, with 32 to
120 um of wire; those four macro pins came 69 to 77 ps after the register
mean and the 29 registers of that net's leaf buffers were the latest, 90.6 ps
over every sink.

The offset is chosen from the routed slacks of release 1.2 (layout E1, its
release run) into and out of each macro, as in the following table. The
offsets of 1.2 are those of the corrected skew script; moving a macro pin
later by t gives each path into it t more setup slack and each path out of
it t less, and the paths into it t less hold slack.

============== ======== ================= ================= =============== ===================
Macros         Offset   Setup into, SS    Setup out, SS     Hold into, FF   Setup into, SS, at
               in 1.2   (worst pin)       (probe, read)     (worst pin)     +10 ps (estimate)
============== ======== ================= ================= =============== ===================
Cache data     +15 to   216.7 ps          not the worst     16.8 ps         211 ps
               +17 ps   (address)         path of any end   (write data)
Cache tags     +15 ps   141.2 ps          122.4 ps          20.2 ps         136 ps
                        (write data)                        (address)
Block buffer   +77 ps   80.7 ps           67.1 ps           19.2 ps         14 ps
                        (address)                           (write data)
Request        +70 ps   100.3 ps          496.1 ps          9.2 ps          40 ps
context                 (address)                           (write data)
============== ======== ================= ================= =============== ===================

The paths into the block buffers want their macro late, and the paths out
of it and the hold into every macro want it early; by the 1.2 figures the
block buffers balance at about +70 ps, which alone would take 70 of the
80 ps of skew. With the registers spread over 30 to 40 ps about their mean,
an offset of +10 ps keeps the macro pins within the registers' spread, so
the skew over every sink stays near the registers' own, the hold into the
block-buffer and context macros gains about 60 ps of clock, and the
block-buffer address keeps about 14 ps by the 1.2 figures, which the repair
after the tree widens on the new placement. Each gate's clock pin arrives a
gate's delay ahead of its macro: about 62 ps for the ICGx4 that drives the
macro's 25 fF. With a CE setup of 55 ps (derated) against the gate's 58 ps,
the enables keep at least 240.6 - 76.7 - 52 - 3 = 109 ps by the 1.2 figures
(the block-buffer banks; the tags about 196 ps). Before the tree, the
constraints give the macro pins +10 ps and the gates' clock pins -52 ps, so
that placement times the enables as the tree will deliver them.

The two-lane block keeps the tree and its planned offset. Layout 20 E has
35.7 ps of skew over its 18,890 clk_core sinks, with the SRAM clock pins
+5.5 to +18.5 ps from the register mean and a mean insertion delay of
345.7 ps (``make check-skew``, runs, record 20).

12.6 Spare cells
----------------

Release 1.4 carries spare cells in the base layers, so that a later change
to the logic can be made in metal alone. The cells stand in groups, each of
which holds the kinds that such a change needs, as in the following table.
The flip-flop is the scan stage's own kind, and the AOI22, OAI22 and
flip-flop take the padding rule of section 12.3 within the group. A group is
12 cells and 1.254 um2 in two rows, 2.70 and 2.27 um long.

========== ============== ===== ===============================================
Kind       Cell           Count Inputs
========== ============== ===== ===============================================
flop       SDFHx1 (LVT)   1     D on the tie-low cell, CLK on an ungated leaf
                                net, SE on scan_en, SI and QN in a scan chain
inverter   INVx1 (LVT)    2     Tie-low cell
buffer     BUFx2 (LVT)    1     Tie-low cell
nand       NAND2x1 (LVT)  2     Tie-high cell
nor        NOR2x1 (LVT)   2     Tie-low cell
aoi        AOI22x1 (LVT)  1     Tie-high cell
oai        OAI22x1 (LVT)  1     Tie-low cell
tiehigh    TIEHIx1 (LVT)  1     None; holds the 8 NAND2 and AOI22 inputs
tielow     TIELOx1 (LVT)  1     None; holds the other 12 inputs
========== ============== ===== ===============================================

Every logic output is left open. Instances are named
``spare_GROUP_KIND_NUMBER`` (``spare_007_nand_2``, say), and the tie nets
``spare_GROUP_high`` and ``spare_GROUP_low``.

The groups follow the placeable area, which the placement rows give once the
macros and their halos have cut them. Rows of one extent on consecutive
sites form a rectangle, and the core holds twelve such regions: the band
between the macro rows, an edge strip below the south macros and one above
the north macros, a column in each channel and gap between macros, and the
4.6 um strip above the block-buffer pair, which is lower than the context
pair. A lattice cell of a by b um puts no point farther than (a + b) / 2 um
from its centre, Manhattan. Each region of W by H um is therefore split into
the fewest nx by ny cells with W / nx + H / ny at most twice the pitch p, and
a group stands at each cell's centre, so that no placeable point lies
farther than p from a group. With p = 16 um the regions take the groups of
the following table.

============================ ================= ========= ======
Region                       Size (um)         Lattice   Groups
============================ ================= ========= ======
Band between the macro rows  152.28 x 124.47   11 x 7    77
South edge strip             152.28 x 2.97     6 x 1     6
North edge strip             152.28 x 2.97     6 x 1     6
Gap between the south pairs  32.29 x 46.44     2 x 3     6
Two north gaps between pairs 25.49 x 46.44     2 x 3     12
Five channels within pairs   3.89 x 46.4 to 51 1 x 2     10
Strip above the block buffer 75.82 x 4.59      3 x 1     3
Register port                                            3
Total                                                    123
============================ ================= ========= ======

The first estimate, about 97 groups on a square 16 um grid, covered the band
only. It leaves the strips and channels without groups, and cells at the
band's edges 18 um or more from one. The lattice gives 123 groups and 1,476
cells, 1.42% of the 103,892 placed logic cells of the 1.4 layout, and
154 um2, 0.4% of the core.

The register pins on the south edge fall into three clusters no more than
one pitch wide: ``reg_wdata[31:10]`` and ``reg_wdata[8:2]`` at x = 0.7 to
3.4 um, the address, read data, control and ``reg_wdata[1:0]`` at 25.0 to
31.5 um, and ``reg_wdata[9]`` at 149.9 um. One group stands at each
cluster's centre in the south strip, with its flip-flop on clk_reg. The base
gives ``reg_wdata[31:3]`` no port buffer, since nothing reads them, and the
spare buffer of the first of these groups lies about 2 um from the
``reg_wdata[3]`` pin, so that it can become that pin's port buffer.

Spare flip-flops are sinks of their clock and members of its chains. Before
the tree, each clock pin is joined to its clock's root net, so that the tree
builder puts it on an ungated branch. The scan stage's split by placement
stitches them with the other flip-flops, which gives 16 chains of 881 on
clk_core (13,976 and 120 spares) and one of 63 on clk_reg (60 and 3). An
ECO that takes a spare flip-flop therefore changes no clock or scan
connection, only the net on D. Skew over every clk_core sink counts the 120
spares among the 14,100 registers.

The groups are placed fixed before global placement, so the logic places
around them. The logic spares, their ties and the tie nets are marked
dont_touch, so that no repair resizes, buffers or removes them. The
flip-flops cannot be, because the tree builder, the scan stitching, the
scan_en buffer tree and the hold buffers on scan links all reconnect their
pins. Each stage from placement to finish therefore compares every spare
with the list that placement writes (cell, place, orientation, status and
the nets on its data inputs) and stops on any difference.

``make check-spares`` reads the routed DEF. It counts the spares by kind,
checks that every group is complete, that each input is on its group's tie
and that each logic output is open, and measures the largest Manhattan
distance from the centre of any placed logic cell to the centre of the
nearest spare of each kind. The lattice bounds the distance to a group's
centre by p, and a group's cells lie up to 1.4 um from its centre along the
row and 0.4 um across it, after the shifts around taps, so the bound for
each kind is 18 um. The 1.4 layout gives the distances of the following table.

========== ===== ============
Kind       Cells Largest (um)
========== ===== ============
flop       123   16.23
inverter   246   15.69
buffer     123   16.12
nand       246   16.15
nor        246   16.47
aoi        123   16.50
oai        123   15.85
tiehigh    123   15.85
tielow     123   15.88
========== ===== ============

The two-lane block takes the same rules on its own outline: 175 groups,
2,100 cells, 1.23% of the 170,658 placed cells of layout 20 E, with every
kind within 16.7 um of every placed cell (``make check-spares``, runs,
record 20). The register pins now spread over the south edge, and the
register crossing's logic lies where placement puts it, so in addition to
the groups at the register pins the flow moves the flip-flop of the group
nearest each clk_reg register onto clk_reg after global placement, before
the tree and the chains are built. Layout 20 E has seven clk_reg spare
flip-flops, and every clk_reg register lies within 11.4 um of one (release
1.5 used one 61.9 um from its loads). The spare flip-flops join the 16
clk_core chains of 1,179 or 1,180 and the clk_reg chain of 68.

13 Sizes and margins
====================

13.1 Lane count
---------------

The trial synthesis of run 01 gave about 70,000 cells for one lane, 125,600
for two and 176,100 for three, because each interpolator takes about 42,000
cells. One lane was nearest the first planned 50,000 cells, so releases 1.0
to 1.5 set ``NUM_LANES`` to 1 and sustain one micro-triangle every 5 cycles
(87,237 cells at high effort in release 1.4). The GPU needs one every 3
cycles, which takes two lanes, so ``NUM_LANES`` is 2 from release 2.0 on.

The plan put the two-lane block at 156,000 cells: 87,237 for one lane and
about 69,000 for a second lane with its interpolator, scaled from run 01.
The first two-lane synthesis (runs, record 20) gave 140,030 cells and
18,777.1 um2, so the second lane adds 52,793 cells, and the planned size is
corrected to 140,000 cells. The sign-off ceiling of 312,000 cells is twice
the first plan and is not changed.

Three lanes are accepted by the RTL (``NUM_LANES`` from 1 to 3) but were not
built. Three worst-layout parent hits two cycles apart on three lanes need
nine reads of the odd block-buffer macro in eight cycles, so the third
leaves at cycle 19: the 18-cycle bound holds at one and two lanes only.

13.2 Memory sizes
-----------------

The following table derives the macro sizes from the function.

==================== ================================================================
Memory               Derivation
==================== ================================================================
Block buffer         32 slots x 128 bytes = 4 KB = 2 x 256 words of 64 bits
Ancestor-cache data  256 sets x 4 ways x (3 x 11 + 1) bits, one macro a way
Ancestor-cache tags  256 sets x 4 ways x 32 bits = 2 x 256 words of 64 bits
Request context      64 contexts x 492 bits used of 512 = 2 x 64 words of 256 bits
==================== ================================================================

13.3 Timing margins
-------------------

The period of 943 ps carries 30 ps of setup uncertainty and 5% late derate
on cells and nets, so a path of logic has at most about 870 ps. A macro read
starts 240 ps after the clock (218 ps from the typical-only view, with 10%
derate), which leaves about 630 ps for the four-way compare and way select of
the probe, and for the field extraction of the lane. Port budgets count from
the mean clock arrival at the registers: an input has 943 - 420 = 523 ps
(hit), 943 - 500 = 443 ps (L1) and 4,000 - 1,600 ps (register port) to its
first register, and every port is registered on the block's side.

13.4 Power of the SRAM clocks
-----------------------------

A macro's clock costs 2 x 1.345 pJ x 1.06 GHz = 2.851 mW at 943 ps when
every edge reaches it. Behind its gate it receives the edges of its enabled
cycles only, so the expected saving is the sum over the macros of
(1 - duty) x 2.851 mW, with each macro's duty the fraction of cycles with
CE high in the sign-off workload. The duties below are the static
probabilities of the CE pins in the sign-off power check's simulation of
the workload (the RTL with the gates; the same CE activity as release 1.2's).

============================ ========= ======== =============================
Macros                       Instances Duty     Expected saving
============================ ========= ======== =============================
Cache data, ways 0 to 3      4         0.157 to 3.354 x 2.851 = 9.56 mW
                                       0.166
Cache tags                   2         0.348    1.305 x 2.851 = 3.72 mW
Block buffer, even and odd   2         0.173    1.654 x 2.851 = 4.72 mW
Request context, low, high   2         0.389    1.222 x 2.851 = 3.48 mW
All                          10                 7.535 x 2.851 = 21.5 mW
============================ ========= ======== =============================

Release 1.2 drew 74.8 mW in the workload, 28.5 mW of it in the macros'
clocks, and release 1.4 drew 50.71 mW with the gates.

Two lanes draw more power, since they decode more micro-triangles a cycle,
so the goal is set on energy. A micro-triangle in the workload costs the
power times the cycles per micro-triangle times the period: release 1.4 ran
at 50.71 mW x 4.94 x 0.943 ns = 236 pJ. The goal of the two-lane block is at
most 260 pJ per micro-triangle, which the sign-off configuration computes
from the power and throughput figures of its workload run. At 2.82 cycles
per micro-triangle that allows about 98 mW.

14 Verification
===============

The reference model (``model/dmm_model.py``) defines every output bit. Its
self-test checks the floating-point rules, the vertex order formula, the
curve order and watertightness. ``model/gen_cases.py`` writes the bench's
vectors from it.

The testbench (``tb/``) was written from this specification and the interface
description by another author than the RTL. It checks every output bit
against the model by tag, that every hit leaves exactly once, and the port
rules. Its runs are listed in the following table.

=============== ==============================================================
Run             Checks
=============== ==============================================================
workload        32 resident blocks, then 4,096 hits in runs; prints
                ``FIGURE cycles_per_triangle`` and the loaded latency
latency         Parent-hit latency (``FIGURE parent_hit_latency_cycles``),
                also behind a miss on a slow L1 and first of 64 back-to-back
backpressure    Random gaps on every port, special floating-point values
reset_core      Core reset alone in mid-traffic, scrub, held register write,
                stray beat, second reset with the lane idle
reset_reg       Register reset alone in mid-traffic, settings read back
registers       Register map, W1C, counters, enable, unknown addresses
malformed       Every malformed kind; the block tag holds the size
miss_storm      More misses than queue entries and slots, slow L1
flush           Flush with a pinned and a filling block, new data after
cache_race      Misses on sibling parents sharing a cache set
refill          A block in every slot with its parent hit, no scrub without a
                reset, flush or wrap; then every slot refilled with a block
                whose hit has the old block's cached parent, exact probe counts
probe_disable   ``CONTROL.probe_disable`` set: workload equal to the model,
                ``PROBE_HITS`` 0 and ``PROBE_MISS`` equal to the probes, fills
                go on; the bit set and cleared in mid-traffic; register reset
                and core reset alone with the bit set; flush with the bit set
=============== ==============================================================

The ``registers`` vectors hold CONTROL as read after a write of each value
from 0 to 15, and the bench checks ``halt_on_error`` from the ports against the
cycles of the interface description, section 6.3. The model's
``intake_accepts`` gives the edges at which hits are taken under a halt, and
its self-test checks them.

The ``refill`` run holds the output stalled while filler hits fill the
pipeline, so that the pin hits sent after them stay queued in dispatch and
keep their slots pinned. The filler count is the pipeline's capacity at three
lanes, the largest lane count that the RTL accepts, plus one hit that stays
queued. The output stage holds two micro-triangles (output register and skid)
and the dispatch head one. Each lane holds four: one in the lane's registers,
one in the interpolator's output register and two in its five stages. Three
lanes therefore hold 15, and the generator writes 16 fillers.

The Murphi models of section 11 check the block-fetch protocol and the
ancestor-cache pipeline. Their counterexamples that a bench run reaches are
covered by ``flush``, ``miss_storm``, ``reset_core``, ``cache_race`` and
``refill``. A fill held at the port while a scrub starts has no bench run.
The two-lane runs found no counterexample against the frozen RTL. Three
cases that their writer named have no directed bench case yet: a beat's
write held the full eight cycles by back-to-back parent hits in both lanes,
a beat offered while both beat registers are full (``l1_rsp_ready`` must be
low), and three parent misses on different keys in consecutive cycles with
both lanes idle.

An extra bench (``tb/two_lane/dmm_two_lane_tb.sv``, vectors from
``model/gen_two_lane_cases.py``) holds directed cases of the two-lane
hazards. The sign-off command runs it under its coverage and mutant checks.
Every case compares each micro-triangle with the model and checks the
counters, as in the following table.

=================== ==============================================================
Run                 Case
=================== ==============================================================
d1_latency          Pairs of resident parent hits two cycles apart in the two
                    lanes on one block-buffer macro; each latency printed, at
                    most 18
unpin               Two lanes unpinning one slot in one cycle, then a new miss
                    that must take that slot
fill_key            Both lanes' fills of one ancestor-cache key; the key is held
                    once and its siblings hit
macro_share         Both lanes reading one block-buffer macro while slots are
                    refilled
round_robin         Output round robin under random and long back-pressure; no
                    hit waits more than 330 cycles
flush               Flush with both lanes busy, a hit in the first cycle after
                    the acknowledge
scrub               Cache scrub after a flush with both lanes busy
reset_core          ``rst_core_n`` alone with both lanes busy, a held write, a
                    hit and a register read in the first cycle after
reset_reg           ``rst_reg_n`` alone with both lanes busy, a waiting read in
                    the first cycle after
fill_latency        A resident parent hit at offsets -10 to +11 cycles from
                    another block's first fill beat; at most 18
probe_wait_latency  A resident parent hit whose probe follows a cache fill's
                    grant by -1 to +3 cycles; at most 18
direction_special   FP16 infinite and NaN directions, hits in pairs that leave
                    through both interpolators
api_order           A format-1 block whose field k holds k, hit at indices 0 and
                    32, and blocks of formats 2 and 3 encoded in the standard's
                    order by the generator's own encoder; each output against
                    the standard's values and the model
scrub_flush         Flushes at edges 0 to 232 of the scrub after a core reset;
                    both ready signals rise at the edge of a reset without a
                    flush, and a flush after the scrub scrubs with both high
=================== ==============================================================

An epoch wrap takes about 131,000 misses, and the sign-off bench may not
reach inside the design, so a bench of its own (``tb/dmm_epoch_wrap_tb.sv``,
``make bench-wrap``) sets a slot's epoch to its last value through a
hierarchical reference while the block is idle. It runs on the RTL from a
start of zeros and of all ones and checks the cases in the following table,
with every output against the model. ``make bench-wrap-bad`` runs it on a copy
of the RTL whose cache and lane take no wrap, which must fail.

=============================== ==============================================
Case                            Checks
=============================== ==============================================
Core reset at the last epochs   Every epoch reads 0 after the reset; the first
                                fill of each slot wraps nothing and starts no
                                scrub
Wrap at a fill                  One wrap, the slot at epoch 0, ``STATUS``
                                scrub bit high, then low again
Lane copy across a wrap         Block A's copy (slot 0, epoch 0) in the lane;
                                block B refills slot 0 at epoch 0; the copy is
                                invalid in the cycle after the wrap, and B's
                                hit on another parent decodes B's words
Cache across a wrap             B's hit on the parent that A cached under the
                                same slot and epoch misses and decodes B's
                                corners; its sibling then hits
=============================== ==============================================

