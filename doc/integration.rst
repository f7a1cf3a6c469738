.. ============================================================================
.. integration.rst     Temuco-DMM integration notes for the GPU
.. ============================================================================

============================
Temuco-DMM integration notes
============================

1 Block
=======

Temuco-DMM is a hard block, placed 128 times in the GPU, once in each RT
core. It is one flat level (cell ``temuco_dmm``, LEF class BLOCK) on ASAP7
with ten SRAM macros inside, clk_core at 943 ps and clk_reg at 4 ns. Its
function, ports and protocols are given in the Temuco-DMM specification and
the Temuco-DMM interface description. Releases 1.4 and 1.5 add spare cells
and a metal-only change to the release 1.3 function, and keep its outline,
pins and abstract (section 11). The two-lane derivative (release 2.0, not
yet signed off) has its own outline and pins; section 12 gives them with
its first figures.

The figures below are from layout run 13 J, the layout of release 1.3, and
from the sign-off run of that layout. Release 1.3 is a new build of the
release 1.2 function with a clock gate on each SRAM macro, synthesis at high
effort, and a rebuilt placement and clock tree. It keeps the outline, pins,
abstract, reserved tracks, macro places and supply grid of release 1.2, and
section 10 gives what it changed. Layout 13 J replaces layout 13 I, the
first build of release 1.3, whose synthesis at medium effort left the
utilization at the floorplan below the specification (section 2.1). Where a
figure was not measured again on layout 13 J, it names layout 03 I, the
layout of release 1.1, on which release 1.2 made its ECO (layout E1, section
9), or layout 03 G, the layout of release 1.0, whose outline, macro places
and pin places are the same. Where a before and after helps, the figure of
layout 03 I or E1 is given beside that of layout 13 J. Each figure names its
source, with the keys of the following table. The figures of sections 2 to
10 were not measured again on the layouts of releases 1.4 and 1.5, whose
own figures are given in runs, record 19.

=============== ==============================================================
Source          Meaning
=============== ==============================================================
Layout 13 J     Routed database, netlist, parasitics, stage logs and hand-off
                views of layout run 13 J (release 1.3)
Sign-off 13 J   Whole sign-off run of layout 13 J (``make signoff RECORD=1``,
                without the release bars)
Own 13 J        The project's scripts (conformance, clock skew, utilization,
                Vt mix, scan chains, scan flush, outline, model check, pin
                comparison, router test on the abstract) on layout 13 J, in
                the same ``make signoff`` run
Layout 13 I,    The same for layout run 13 I, the first build of release 1.3
Sign-off 13 I,  at medium synthesis effort (runs, record 17)
Own 13 I
Sign-off E1     Whole sign-off run of layout E1 with the release bars
                (release 1.2, runs, record 16)
Layout 03 I,    The same for layout run 03 I (release 1.1); its sign-off run
Sign-off 03 I,  had the release bars (``make signoff RELEASE=1``, runs,
Own 03 I        record 15)
Layout 03 G,    The same for layout run 03 G (release 1.0); Query 03 G is a
Sign-off 03 G,  read-only timing query of that layout (OpenROAD, the kit's
Own 03 G,       libraries of each corner, the flow's parasitics)
Query 03 G
=============== ==============================================================

The hand-off views are built by ``make handoff`` from one routed database,
into the run's ``handoff`` folder. They are listed in the following table.

================================ =============================================
View                             Contents
================================ =============================================
``temuco_dmm.lef``               Abstract: outline, signal pins, the M8 and M9
                                 straps as supply pins, obstructions on M1 to
                                 M5, lines on the block's own M6 and M7
                                 tracks, V6 over the whole block (section 3)
``temuco_dmm.gds``               Layout; the SRAM macros are abstracts only in
                                 the kit, so their cells are empty
``temuco_dmm.def``               Routed layout, the copy for other tools
``temuco_dmm.odb``               Routed database, which only the router that
                                 wrote it can open (OpenROAD 26Q2 refuses its
                                 schema)
``temuco_dmm.v``                 Routed netlist with the scan chains stitched,
                                 without fill, decap and tap cells
``temuco_dmm_physical.v``        Routed netlist with every cell and the supply
                                 connections, as LVS reads it
``temuco_dmm_ss.spef``,          Parasitics of each corner; the kit has one set
``temuco_dmm_tt.spef``,          of extraction rules, so the three files hold
``temuco_dmm_ff.spef``           the same extraction
``temuco_dmm_*_ideal.lib``,      Timing models of each corner (SS, TT, FF) and
``temuco_dmm_*_propagated.lib``  mode (functional and scan shift), one for a
                                 top with ideal clocks and one for a top after
                                 its clock tree, twelve files such as
                                 ``temuco_dmm_ss_func_ideal.lib`` (section 8)
``temuco_dmm_func.sdc``,         Constraints of each mode, with the reference
``temuco_dmm_shift.sdc``         pins of section 5.2 resolved
``temuco_dmm_conformance.rpt``   Conformance report on the routed layout
                                 (section 3)
``temuco_dmm_chains.rpt``        Scan chain table: clock, length, inversions
                                 and polarity of each chain (section 7)
``MANIFEST.tsv``                 Size and SHA-256 checksum of every file above
================================ =============================================

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed since RTL freeze, and the origin of the kit's track
grid is the die origin. The core (the rows) leaves one row of 0.270 um empty
at the north and south edges, so that no cell layout, rail or strap end
reaches past the outline: every shape of the merged GDS, on every layer,
lies inside it (``make check-outline``, Own 13 J; release 1.0 drew shapes up
to 22 nm past the north and south edges). The figures are given in the
following table.

=============================== ======================== ===============
Item                            Value                    Source
=============================== ======================== ===============
Outline                         152.280 x 228.420 um     Layout 13 J
Area                            34,783.8 um2             Sign-off 13 J
Core                            152.280 x 227.880 um,    Layout 13 J
                                y from 0.270 to 228.150
                                um (34,701.6 um2)
Utilization at the floorplan    56.38% of the core       Own 13 J
                                (12,143.0 um2 of cells,
                                7,421.4 um2 of macros);
                                55.30% in layout 13 I,
                                56.14% in layout 03 I
Placed cells                    102,654 (03 I: 103,816)  Sign-off 13 J
Placed cell area                14,481.7 um2             Sign-off 13 J
                                (03 I: 14,412.8 um2)
SLVT share of cells             16.1% (03 I: 24.2%)      Own 13 J
Signal routing layers           M2 to M7, none above M7  Sign-off 13 J
Supply layers                   M1, M2, M5 to M9         Layout 03 I
=============================== ======================== ===============

Synthesis ran at high effort for release 1.3 (runs, record 18). Its netlist
has 87,237 cells and 12,143.0 um2 of cell area, so the utilization at the
floorplan is 56.38%, within the 0.5 points that the project's utilization
check allows about the specification's 56%, and the check passes (Own 13 J).
Layout 13 I, synthesized at medium effort, had 11,768.2 um2 of cells and
55.30%, and failed the check (Own 13 I).

The macro rows stand 5.4 um in from the north and south edges, so no macro
shape lies on an edge. The block cannot be rotated by 90 degrees, because M6
and M7 would then run against the kit's directions, and it cannot be
mirrored either: only unrotated (R0) does it keep both the reserved tracks
of section 3 and its signal pins on the GPU's track grid (section 3.3).

2.2 Signal pins
---------------

All 1,299 signal pins lie at the die edge, on M4 at the west and east edges
and on M5 at the north and south edges, 0.024 um wide. Each reaches from the
die edge inward, 0.096 um on the west edge and 0.084 um on the others, and no
pin extends beyond the outline. Neighbouring pins stand at least 0.192 um
apart on the west edge and 0.096 um apart on the others. Each pin's centre
lies on a track of its layer (M4 y = 0.012 + 0.048 k, M5 x = 0.012 + 0.048
k). The exact positions are in the abstract. The pins of layout 03 I are
those of layout 03 G, read back from a table of the 1.0 floorplan and placed
fixed, and the abstract of layout 13 J has the pins of release 1.2, which
are those of layout 03 I, shape for shape and in the same order (Own 13 J,
section 10.4). The pin map is given in the following table (source: layout
03 G, the same in 03 I and 13 J), with the span measured from the die
origin along the edge.

========================== ====== ===== ===== =================================
Group                      Edge   Layer Count Span along the edge (um)
========================== ====== ===== ===== =================================
Hit request (``hit_*``)    west   M4    546   56.316 to 176.796 (y)
Micro-triangle output      east   M4    306   56.316 to 135.996 (y)
(``tri_*``)
L1 read request            north  M5    66    11.580 to 85.692 (x)
(``l1_req_*``)
L1 response data           north  M5    256   117.180 to 142.908 (x)
(``l1_rsp_data``)
``l1_rsp_valid``,          north  M5    2     64.668, 65.148 (x)
``l1_rsp_ready``
Register port (``reg_*``)  south  M5    83    0.732 to 3.420 (29 of
                                              ``reg_wdata``), 25.020 to 30.588
                                              (53), 149.916 (``reg_wdata[9]``)
                                              (x)
``rst_reg_n``              south  M5    1     30.684 (x)
``clk_reg``                south  M5    1     30.780 (x)
``test_mode``,             south  M5    2     31.068, 31.452 (x)
``rst_core_n``
``scan_en``                south  M5    1     49.884 (x)
``clk_core``               south  M5    1     53.436 (x)
``scan_out[16:0]``         south  M5    17    90.876 to 94.524 (x)
``scan_in[16:0]``          south  M5    17    150.012 to 151.548 (x)
========================== ====== ===== ===== =================================

The hit and output pins lie between the macro rows, where M4 is free of
macro blockages. Every port meets a buffer first inside the block (Sign-off
13 J). Behind the buffers no port reaches a macro pin, and every output but
the 21 constant bits of ``l1_req_data`` is driven by a flip-flop. The inputs
meet the logic as the following table gives (Query 13 J,
``scripts/port_loads.tcl`` on the routed DEF; release 1.0's notes had said
that every data port meets a flip-flop or a clock gate's enable, which holds
for the data buses only).

=================================== ==============================================
Inputs                              Behind the port buffer
=================================== ==============================================
``hit_data``, ``l1_rsp_data``       The D pin of a flip-flop
``reg_addr``, ``reg_wdata[2:0]``,   The hold multiplexer of a flip-flop, one gate
``reg_write``                       (seven ``reg_addr`` bits two gates)
``reg_wdata[31:3]``                 Nothing (unread)
``hit_valid``, ``l1_rsp_valid``,    Control logic, two or more gates deep;
``l1_req_ready``, ``reg_req``,      ``tri_ready`` also reaches the enable of a
``tri_ready``                       clock gate through three gates
``rst_core_n``, ``rst_reg_n``,      Reset synchronizers and reset logic, test
``test_mode``, ``scan_en``,         logic, and the scan enable tree
``scan_in``
=================================== ==============================================

3 Reserved tracks
=================

Every fourth M6 and M7 track is reserved for the GPU's nets over the block,
counted from the kit's track 0 at the die origin (track 0, 4, 8 and so on).
The kit's grid (``make_tracks`` of the platform) has M6 horizontal and M7
vertical, both at a 0.064 um pitch from 0.016 um, so the reserved tracks have
a period of 0.256 um. The floorplan covers each with a routing blockage as
wide as the layer's wire (0.032 um) across the whole die, so the block's
router leaves them empty. The tracks are given in the following table
(sources: Layout 13 J for the tracks and the abstract, Own 13 J for the
closed tracks; layout 03 I gave the same counts).

===== =========== =============================== ===== ====== ===========
Layer Direction   Reserved track centres (um)     Count Closed Open in the
                                                               abstract
===== =========== =============================== ===== ====== ===========
M6    horizontal  y = 0.016 + 0.256 k, k = 0..892 893   0      893
M7    vertical    x = 0.016 + 0.256 k, k = 0..594 595   0      595
===== =========== =============================== ===== ====== ===========

A reserved track is closed where any shape of the block on its layer (wire,
strap, via landing or pin) lies nearer to a wire of minimum width (0.032 um)
on the track than the kit's rules allow: 0.032 um from metal of minimum
width, 0.072 um from metal wider than 0.033 um, and the end-of-line rules
where they ask more. The count is the third rule of the project's
conformance report on the routed database, which is also a hand-off view.
Release 1.0 closed 94 M6 and 120 M7 reserved tracks, each beside one of its
0.160 um power straps; this release closes none.

3.1 The block's shapes on M6 and M7
-----------------------------------

The block puts two kinds of shape on M6 and M7, both on its own tracks (the
three between two reserved tracks) and both 0.032 um wide. Its power straps
are bundles of three such wires, one on each of the three own tracks between
two reserved tracks, joined to each other by V6 cuts on alternate squares
of the crossings and to M5 and M8 by V5 and V7 cuts on their outer wires
(the specification, power grid). Its signal routes use the free own tracks,
clock trunks included (clock trunks route on M5 and M6). The figures are
given in the following table.

================================= ================================ ===============
Item                              Value                            Source
================================= ================================ ===============
M6 VDD bundles, y of the wires    1.360, 1.424, 1.488 + 5.12 k,    Layout 03 I
(um)                              k = 0..44 (45 bundles)
M6 VSS bundles, y (um)            3.920, 3.984, 4.048 + 5.12 k,    Layout 03 I
                                  k = 0..43 (44 bundles)
M7 VDD bundles, x (um)            1.360, 1.424, 1.488 + 5.12 k,    Layout 03 I
                                  k = 0..29 (30 bundles)
M7 VSS bundles, x (um)            3.920, 3.984, 4.048 + 5.12 k,    Layout 03 I
                                  k = 0..28 (29 bundles)
Length of the bundles             M6 the full width, M7 the core   Layout 03 I
                                  (y 0.270 to 228.150 um)
Signal wire on M6                 60,173 um (03 I: 51,964 um)      Sign-off 13 J
Signal wire on M7                 55,748 um (03 I: 51,152 um)      Sign-off 13 J
Clock trunk wire off M5 and M6    0 um (254 trunk nets; 03 I: 277) Own 13 J
Signal pins on M6 and M7          none                             Layout 13 J
================================= ================================ ===============

The GPU's nets on the reserved tracks run beside the block's wires at the
minimum M6 and M7 spacing. No crosstalk analysis was made (section 12).

3.2 Abstract
------------

The abstract (``temuco_dmm.lef``) obstructs M1 to M5 over the whole block,
apart from notches about the signal pins on M4 and M5, and the cut layer V6
between the two reserved layers over the whole block. On M6 and M7 it draws
a line 2 nm wide at the centre of each of the block's own tracks, along the
whole block, and nothing on the reserved tracks. Beyond the outermost M6
track it obstructs the last 4 nm below the north edge, so that no wire of
the GPU on the next track of its grid overlaps the outline. The
obstructions on M4 to M7 carry ``DESIGNRULEWIDTH`` of the layer's minimum
width (0.024 um on M4 and M5, 0.032 um on M6 and M7), so the GPU's router
keeps the minimum spacing from them, not the larger spacing that their
drawn width would ask.

The lines stand for the block's own wires. The kit allows right-way M6 and
M7 wires only on the track grid, and V6 is obstructed, so a router that
keeps the kit's rules can put a wire over the block on a reserved track
only, at 0.032 um from the block's wires on either side; a wrong-way piece
of wire could reach 15 nm nearer an own track than the full-width wires
would allow. The GPU's nets therefore change layer outside the block. The
minimum-spacing rule on the pin layers holds because no block shape on M4
or M5 that is wider than the minimum lies within its wider spacing of the
notches: the nearest lies 0.258 um from the outline on M5 and 0.836 um on
M4, against notches 0.108 and 0.120 um deep and 0.072 um of spacing (Layout
13 J, the same in 03 I; the hand-off step stops otherwise).

Each of these choices answers a fault of the release 1.0 abstract found with
the router test of section 3.4 (runs, record 15):

- 1.0 drew the M4 and M5 obstructions at their full width around notches
  0.024 um wider than the pins. The router then asks 0.072 um of spacing in
  the notch and finds no access to any signal pin (``No access point`` for
  ``clk_core`` and for ``hit_valid``).
- 1.0 obstructed each space between two reserved tracks with one wide
  shape. The detailed router costs its paths by that drawn width: with the
  1.0 abstract it found 41,056 faults in its first pass and took 23 minutes
  to converge, and a GPU net whose track 1.0 had closed crossed the block on
  other reserved tracks, joined through V6 over the block. The same kind of
  obstruction with every track open (layout 03 I) gave 39,444 faults and 29
  minutes. (These runs came from an earlier form of the test, with the
  block at 1.024 um and no nets to its pins.)
- Drawn as full-width wires, every other own-track wire crosses an edge of
  the global router's cells (0.570 um), which then takes a track off both
  cells: 86 of 128 GPU nets left the cell row of their pins in global
  routing (same earlier form). With the 2 nm lines, none did.

3.3 Placing the block
---------------------

The reserved tracks line up with the GPU's own every-fourth tracks only
where the block's origin sits on the GPU's grid with the right phase, and
the router reaches a pin only from a track of the GPU's grid. For a GPU grid
that also starts its M6 and M7 tracks at 0.016 um and its M4 and M5 tracks
at 0.012 um (pitch 0.048 um) from the GPU origin, the conditions are given
in the following table (Own 03 I: the router test computes them from the
abstract and finds no origin for the mirrored placements; the abstract of
layout 13 J has the same pins and reserved tracks).

=========== ========================== ============================ ===============
Orientation Reserved tracks on the     Pins on the GPU's M4 and M5  Allowed
            GPU's grid (mod 0.256 um)  tracks (mod 0.048 um)
=========== ========================== ============================ ===============
R0 (N)      X = 0, Y = 0               X = 0, Y = 0                 yes, at X and Y
                                                                    = 0 mod 0.768
                                                                    um
MY (FN)     X = 0.072, Y = 0           X = 0, Y = 0                 no (X)
MX (FS)     X = 0, Y = 0.220           X = 0, Y = 0.036             no (Y)
R180 (S)    X = 0.072, Y = 0.220       X = 0, Y = 0.036             no (X and Y)
=========== ========================== ============================ ===============

The block must therefore be placed unrotated and unmirrored, with its
origin on multiples of 0.768 um in X and Y. Release 1.0's notes allowed the
mirrored placements, which would put either the reserved tracks or the pins
off the GPU's grid. A GPU that needs mirrored copies needs a mirrored layout
of the block, which this release does not provide.

3.4 Routing over the block
--------------------------

OpenROAD's global router finds no room over the abstract when it reads it
as a BLOCK: it widens each obstruction of a BLOCK by the layer's widest
spacing (0.072 um on M6 and M7) and takes capacity off the layer above a
blocked layer, which leaves 16,067 M6 resources in the router test's top
against 257,001 when it reads the abstract as a COVER, whose obstructions it
counts as drawn; it then ends with congestion (GRT-0116). The abstract
cannot change that, so the top needs one setting: read the block as a
COVER for global routing and as a BLOCK again for detailed routing, as in
these lines of the router test.

.. code-block:: tcl

   set master [[ord::get_db] findMaster temuco_dmm]
   $master setType COVER
   global_route -guide_file route.guide
   $master setType BLOCK
   detailed_route

``make abstract-route`` (``scripts/abstract_route_test.tcl``) builds a top
0.768 um larger than the block on each side (die 154.840 x 230.980 um),
places the abstract at (1.536, 1.536) um, and routes 64 GPU nets on M6 and
64 on M7 from pins on one die edge to pins on the opposite one, spread
evenly over the reserved tracks from the first to the last, and 32 nets from
top pins to the block's own signal pins, eight on each edge, with OpenROAD's
global and detailed routers as above. It passes only with every net joined,
every GPU net straight across the block on one reserved track, no shape of
a GPU net over the block off a reserved track, and no fault in the detailed
router's report or in its design-rule check. The results are given in the
following table (runs, record 15, and Own 13 J).

============================ ============= ============================================
Abstract                     Global        Result
                             routing reads
============================ ============= ============================================
Release 1.0                  BLOCK         FAIL: global routing ends with congestion
Release 1.0                  COVER         FAIL: no access point for ``clk_core``
Release 1.1 (layout 03 I)    BLOCK         FAIL: global routing ends with congestion
Release 1.1 (layout 03 I)    COVER         PASS: 128 of 128 GPU nets straight across
                                           on the reserved track of their pins, 32 of
                                           32 pin nets joined, 0 router faults, 0
                                           check faults, 0 shapes off track (217 s,
                                           4 threads)
Release 1.3 (layout 13 J)    COVER         PASS: the same, with 128 of 128, 32 of 32
                                           and 0 faults and shapes (109 s)
============================ ============= ============================================

``make abstract-route-bad`` runs the same test on a copy of the abstract
whose M4 and M5 obstructions lose their design-rule width, and must fail on
pin access. The test covers one block and one orientation; the GPU's own
nets beside the block, more nets than the test's, and other routers were
not tried (section 12).

4 Supply
========

The block has one supply, VDD, and its ground VSS, and no power switch. It
is fed only through its M9 straps, which run over the core's height. The
abstract gives each net's M9 straps and the M8 straps under them as its
supply pins, at their full length. The M8 straps were not used as feeds in
any analysis and need no connection. The routed DEF keeps the grid
generator's own pin shapes as well (the M9 straps, rail ends on M1 and M2
and strap ends on M8), which the abstract leaves out. The supply pins are
given in the following table (source: layout 03 I; the abstract of layout
13 J has the same supply pins, section 10.4).

===== ===== ============ ============================= ======= =====================
Net   Layer Width (um)   Centres (um)                  Count   Length
===== ===== ============ ============================= ======= =====================
VSS   M9    1.600        x = 5.4 + 10.8 k, k = 0..13   14      y 0.261 to 228.159 um
VDD   M9    1.600        x = 10.8 + 10.8 k, k = 0..13  14      y 0.261 to 228.159 um
VSS   M8    1.600        y = 5.67 + 10.8 k, k = 0..20  21      full width
VDD   M8    1.600        y = 11.07 + 10.8 k, k = 0..20 21      full width
===== ===== ============ ============================= ======= =====================

Under the M8 straps lie the M7 and M6 bundles of section 3.1, the M5 straps
and the M1 and M2 rails. The macros join the grid through M5 straps over
their M4 supply pins. Every shape of the grid lies inside the outline
(section 2.1).

The power and current in the testbench's throughput workload (20.0 us at
943 ps, activity of the routed netlist) are given in the following table,
for layout 13 J (Sign-off 13 J) and for layout E1 of release 1.2 (Sign-off
E1). The rail current is the power over the typical supply of 0.7 V, and
flows in VDD and returns in VSS alike. The figure for 128 blocks is that
current times 128. The limit of each rail is the specification's.

=================================== ================ ================
Item                                13 J (1.3)       E1 (1.2)
=================================== ================ ================
Total power, TT, workload           49.74 mW         74.80 mW
Of which in the ten macros          25.57 mW         48.49 mW
Of which in the clock network       4.41 mW          4.94 mW
Of which leakage                    1.53 mW          1.60 mW
Current in each rail, 0.7 V         71.1 mA          106.9 mA
Current in each rail, 128 blocks    9.1 A            13.7 A
Static drop, VDD                    1.47% (10.3 mV)  1.44% (10.0 mV)
Static drop, VSS                    1.16% (8.14 mV)  1.53% (10.7 mV)
Limit of each rail                  3%               3%
=================================== ================ ================

The macro power is 8.77 mW from the Liberty views (release 1.2: 31.69 mW)
and the 16.8 mW that the specification assumes (2.0 mW for each 256x64 and
64x256 macro, 1.2 mW for each 256x34 macro). The macros' clock gates cut
most of the views' clock power (section 10.2). Both rails are within their
limit, and below release 1.0's 1.82% and 2.01%. The VDD drop of layout
13 J is 0.03 points above that of layout E1, and its VSS drop 0.37 points
below it. The worst drop of layout 13 J lies at standard cells in the north
half of the block, at (52.2, 193.3) um for VDD and (123.7, 185.5) um for
VSS (Sign-off 13 J). The VDD point is the clock buffer
``clkbuf_3_1__f_clk_core``, which stands beside the branch buffers of the
two tag macros' gates that it feeds (section 5.1, Layout 13 J). In layouts
03 I and E1 the worst drop lay at the north-east ancestor-cache data macro
(x 147.7, y 202.1 um for VDD and 201.7 um for VSS). The M6 bundles stand at
half the pitch of release 1.0's M6 straps, which kept the drop down with 32
nm wires (the specification, power grid).

The static drop assumes ideal supplies on all 14 M9 straps of each net,
along their whole length. The GPU's grid must therefore feed every M9 strap,
and its own drop to the straps adds to the block's. The 3% of the
specification is the block's share from its M9 pins inward, so the GPU's
share from the bumps to the M9 straps must be budgeted separately.

5 Clocks and port timing
========================

5.1 Clock insertion delay
-------------------------

clk_core and clk_reg enter on the south edge and are asynchronous. Each has
its own tree inside the block. The sign-off timing drives both clock pins,
like every input, with a BUFx4_ASAP7_75t_L. The mean insertion delay from
the clock pin to the registers (clock gates and macros left out), the
midpoint of the early and late arrivals with the constraints' 5% derates,
is given in the following table (sources: the clocks check of Sign-off 13 J
and of Sign-off E1). The mean is the figure that the port budgets of section
5.2 count from, so the GPU's tree must balance the block's clock pins with
the means of layout 13 J. The last two columns give the port register
furthest from the mean, which the sign-off holds within 5% of the period
(47 ps for clk_core, 200 ps for clk_reg) at every corner.

========= ====== ========== ========== ============================ ==========
Clock     Corner Mean,      Mean,      Port registers, most off the Same, E1
                 13 J       E1 (1.2)   mean, 13 J
========= ====== ========== ========== ============================ ==========
clk_core  SS     245.7 ps   250.2 ps   17.4 ps (1,200 registers)    29.0 ps
clk_core  TT     186.5 ps   190.7 ps   13.5 ps                      22.2 ps
clk_core  FF     153.6 ps   157.2 ps   11.5 ps                      18.4 ps
clk_reg   SS     89.8 ps    95.4 ps    0.8 ps (56 registers)        8.6 ps
clk_reg   TT     73.1 ps    71.7 ps    0.8 ps                       5.5 ps
clk_reg   FF     63.4 ps    58.4 ps    0.8 ps                       3.7 ps
========= ====== ========== ========== ============================ ==========

The clk_core register furthest from the mean is
``u_block_fetch.beat_data[167]$_DFF_P_`` at every corner, early (228.3 ps at
SS). In layout E1 it was ``u_reg_cdc.access_addr[5]$_DFFE_PP_`` at every
corner (279.2 ps at SS).

The project's skew script counts every clk_core sink, register clock pins
and SRAM clock pins alike, with late arrivals at SS (the specification,
section 12.5). On layout 13 J it gives 37.1 ps over 13,990 sinks, against
the specification's 80 ps. The earliest sink is a register, the same
``u_block_fetch.beat_data[167]$_DFF_P_``, at 248.0 ps, and the latest is the
clock pin of the low request-context macro, at 285.1 ps. The 13,980
registers alone spread over 37.0 ps, about a mean of 270.5 ps (Own 13 J).
In layout 03 I, whose tree release 1.2 kept, the registers arrived at 260.0
to 328.2 ps and the SRAM clock pins at 288.4 to 350.6 ps, 90.6 ps over
every sink (Own 03 I). The tree builder of layout 13 J estimated 265.5 to
288.8 ps (23.3 ps) at the registers from its own wire model (Layout 13 J),
and the rest of the spread came with the routed and extracted tree.

The ten SRAM clock gates stay out of the tree while it is built over the
registers, and each joins it afterwards where its macro's clock pin comes
nearest the planned offset, 10 ps after the registers' mean arrival (the
specification, section 12.5). In layout 13 J every gate took a branch
buffer of its own, placed at the clock buffer that feeds it, 30.7 to 99.8
um from the gate (x plus y distance). The joins are given in the following
table (sources: the tree stage's log of Layout 13 J, which times them late
and derated on the placement's wire estimate, with the registers' mean at
287.9 ps, and Own 13 J for the routed offsets from the mean of 270.5 ps).
All cells are of the kit's L library (``_ASAP7_75t_L``).

================== ========== ======== =========================== ======== ========== ========
Macro              Gate cell  Branch   Clock buffer that feeds the Distance Offset,    Offset,
                              buffer   branch                               tree stage routed
================== ========== ======== =========================== ======== ========== ========
Cache data, way 0  ICGx6p67DC BUFx12f  ``clkbuf_leaf_24_clk_core`` 32.5 um  +12.1 ps   +9.0 ps
Cache data, way 1  ICGx6p67DC BUFx12f  ``clkbuf_leaf_24_clk_core`` 30.7 um  +11.0 ps   +11.9 ps
Cache data, way 2  ICGx6p67DC BUFx12f  ``clkbuf_leaf_29_clk_core`` 76.5 um  +12.2 ps   +8.7 ps
Cache data, way 3  ICGx6p67DC BUFx12f  ``clkbuf_leaf_28_clk_core`` 77.4 um  +8.5 ps    +6.6 ps
Cache tags 0       ICGx3      BUFx4    ``clkbuf_3_1__f_clk_core``  52.4 um  +13.4 ps   +7.6 ps
Cache tags 1       ICGx3      BUFx4    ``clkbuf_3_1__f_clk_core``  54.2 um  +13.5 ps   +9.2 ps
Block buffer, even ICGx6p67DC BUFx12f  ``clkbuf_leaf_30_clk_core`` 56.0 um  +10.9 ps   +11.1 ps
Block buffer, odd  ICGx6p67DC BUFx12f  ``clkbuf_leaf_30_clk_core`` 54.2 um  +9.5 ps    +8.8 ps
Context, high      ICGx4      BUFx8    ``clkbuf_leaf_1_clk_core``  99.8 um  +13.6 ps   +11.7 ps
Context, low       ICGx6p67DC BUFx12f  ``clkbuf_leaf_19_clk_core`` 84.6 um  +17.5 ps   +14.6 ps
================== ========== ======== =========================== ======== ========== ========

The routed SRAM clock pins therefore arrive 6.6 to 14.6 ps after the
register mean, at 277.2 to 285.1 ps (Own 13 J). All but the low
request-context pin lie within the registers' own spread. That pin, 14.6 ps
after the mean, is the latest sink of the tree, so the skew over every sink
(37.1 ps) is 0.1 ps more than the registers' spread (37.0 ps). The tree
stage had put the same pin furthest from the plan, at +17.5 ps. The far
branch of layout 03 I had a different cause: its tree hung the leaf buffers
of the context and block-buffer macros on one trunk net beside two leaf
buffers of registers, with 32 to 120 um of wire, so those four macro pins
came 69 to 77 ps after the register mean and the 29 registers of that net's
leaf buffers were the latest (the specification, section 12.5).

The propagated timing models state the insertion delay as clock tree
paths, the same in both modes, and the ideal models give it as zero. The
propagated models' figures for a rising clock at zero input slew, and the
clock pins' capacitance, which in both models includes the wire from the
pin to the first buffer, are given in the following table (sources: Layout
13 J and Layout 03 I). The tree stage places each clock's root buffer beside
its pin, ``clkbuf_0_clk_core`` at (53.298, 1.350) um and
``clkbuf_0_clk_reg`` at (29.916, 0.270) um in layout 13 J, so that wire is
0.26 fF on clk_core and 0.19 fF on clk_reg, against 0.44 fF and 0.38 fF in
layout 03 I.

========= ====== ================== =========== ================== ===========
Clock     Corner Clock tree path,   Capacitance Clock tree path,   Capacitance
                 13 J               13 J        03 I               03 I
========= ====== ================== =========== ================== ===========
clk_core  SS     216.6 to 262.9 ps  2.52 fF     224.4 to 325.0 ps  2.69 fF
clk_core  TT     164.8 to 201.0 ps  2.70 fF     171.6 to 250.8 ps  2.87 fF
clk_core  FF     135.6 to 167.0 ps  2.98 fF     141.4 to 208.3 ps  3.15 fF
clk_reg   SS     78.9 to 84.3 ps    2.44 fF     85.1 to 91.7 ps    2.63 fF
clk_reg   TT     64.9 to 69.4 ps    2.62 fF     64.6 to 69.1 ps    2.81 fF
clk_reg   FF     56.7 to 60.6 ps    2.90 fF     52.1 to 56.7 ps    3.09 fF
========= ====== ================== =========== ================== ===========

The offsets of the port registers from the mean, interface by interface,
were read for layout 03 G only (these notes as of release 1.0). The worst
offsets of layout 13 J are those of the first table of this section.

5.2 Port budgets
----------------

Each interface has a budget, the part of the clock period that the GPU may
use outside the block (the specification, section 2, and its section 13.3
for the block's side). The constraints (``func.sdc`` and ``shift.sdc``) set
every input and output delay against the mean clock arrival at the block's
registers. They call the sign-off tool's procedure ``at_mean_arrival``, which
after the clock tree adds a reference pin, the register clock pin whose
arrival lies nearest the mean at every corner. A budget of B ps is then
``set_input_delay -max B`` and ``-min 0``, and ``set_output_delay -max B``
and ``-min 0``, against that pin. The budgets are given in the following
table.

=========================================== ======== ================
Ports                                       Clock    Budget
=========================================== ======== ================
``hit_valid``, ``hit_data``, ``hit_ready``  clk_core 420 ps
``tri_ready``, ``tri_valid``, ``tri_data``  clk_core 380 ps
``l1_*``                                    clk_core 500 ps
``scan_in[15:0]``, ``scan_out[15:0]``,      clk_core 420 ps
``scan_en``, ``test_mode``
``reg_*``, ``scan_in[16]``,                 clk_reg  1,600 ps
``scan_out[16]``
``rst_core_n``, ``rst_reg_n``               none     943 ps at most
=========================================== ======== ================

The reference pins follow the layout and the session that reads the
constraints. In the sessions of Sign-off 13 J they are the clock pins of the
registers given in the following table, the same in both modes, and the SDC
views of layout 13 J name ``u_output.skid_data[257]$_DFF_P_`` and
``u_reg_cdc.held_addr[6]$_DFFE_PP_``.

====== =========================================================== =====================================
Corner clk_core                                                    clk_reg
====== =========================================================== =====================================
SS     ``g_lane[0].u_decode_lane.g_word[5].word_data[25]$_DFF_P_`` ``u_reg_cdc.reg_rdata[1]$_DFF_P_``
TT     ``u_block_fetch.g_retry[51].entry_address[18]$_DFF_P_``     ``u_reg_cdc.reg_rdata[1]$_DFF_P_``
FF     ``u_block_fetch.g_context[40].entry_slot[1]$_DFF_P_``       ``u_reg_cdc.held_wdata[0]$_DFFE_PP_``
====== =========================================================== =====================================

The budgets rest on the following assumptions, which the GPU must hold.

- The GPU's clock edge at the register on the other side of an interface
  coincides with the block's mean register arrival, which is the arrival at
  the block's clock pin plus the mean of section 5.1 at the same corner. The
  GPU's tree must therefore balance the block's clock pin as a sink with that
  insertion delay, and any skew left against that point comes out of the
  GPU's budget.
- An input may change from the reference edge on, never before it (the
  ``-min 0``). The GPU's shortest launch and wire delay must cover any
  earliness of its own clock against the block's mean arrival.
- An output may change from the reference edge on. A receiver that needs
  hold after that edge is the GPU's to time, against the margins of section
  5.3.
- Each input is driven as by a BUFx4_ASAP7_75t_L, the clock pins included,
  and each output drives 6 fF.
- The clock uncertainty of 30 ps (setup) and 8 ps (hold) is spent inside the
  block and is not part of a budget.
- The resets carry no clock. Each is bounded by one clk_core period
  (``set_max_delay -ignore_clock_latency``) and has no hold check, because
  it is asserted asynchronously and released through a synchronizer inside
  the block.
- The crossings between clk_core and clk_reg lie wholly inside the block, so
  the GPU keeps no timing relation between the two clocks.

5.3 Margins at the ports
------------------------

The worst slack of the paths that start or end at each interface is given in
the following table for the functional mode, in ps: setup at SS and hold at
FF, from the flat runs of ``make model-check`` (Own 13 J, and Own 03 I
beside it: OpenSTA, the routed netlist with the flow's extraction, the
block's SDC view in a top with propagated clocks, a BUFx4 on every input
and 6 fF on every output). A setup slack is time that the GPU could use
beyond the budget. A hold slack is, for an input, how far before the
reference edge it may change, and for an output, how much hold its receiver
may need after that edge. The scan rows cover the chains of both clocks.
The TT corner and the other checks of each corner were read for layout 03 G
only (these notes as of release 1.0).

=========== ===== ========== ========= ===================== ========== =========
Interface   Dir.  Setup, SS, Hold, FF, Tightest port, 13 J   Setup, SS, Hold, FF,
                  13 J       13 J      (setup, hold)         03 I       03 I
=========== ===== ========== ========= ===================== ========== =========
Hit         in    +238.0     +22.7     ``hit_data[64]``,     +237.8     +12.2
                                       ``hit_data[448]``
Hit         out   +249.4     +89.7     ``hit_ready``         +268.0     +90.0
Output      in    +147.4     +31.6     ``tri_ready``         +166.8     +17.0
Output      out   +258.1     +36.5     ``tri_valid``,        +256.2     +45.8
                                       ``tri_data[239]``
L1 request  in    +75.1      +30.9     ``l1_req_ready``      +67.6      +20.5
L1 request  out   +201.1     +51.0     ``l1_req_valid``,     +178.6     +63.6
                                       ``l1_req_data[35]``
L1 response in    +86.0      +25.4     ``l1_rsp_valid``,     +64.6      +12.2
                                       ``l1_rsp_data[174]``
L1 response out   +223.1     +70.0     ``l1_rsp_ready``      +223.4     +75.3
Register    in    +2,035.5   +18.4     ``reg_req``,          +2,186.6   +11.6
                                       ``reg_wdata[1]``
Register    out   +2,101.3   +68.1     ``reg_rdata[13]``,    +2,075.1   +73.4
                                       ``reg_rdata[31]``
Scan        in    +212.6     +28.8     ``scan_in[3]``,       +205.2     +16.6
                                       ``scan_in[11]``
Scan        out   +160.6     +78.1     ``scan_out[13]``,     +161.3     +113.7
                                       ``scan_out[16]``
=========== ===== ========== ========= ===================== ========== =========

Skew of the GPU's clock against the block's mean arrival adds to the GPU's
side of each path. For setup, the GPU's path delay plus the lateness of its
clock must stay within the budget plus the setup margin. For hold at an
input, the earliness of the launching clock must stay within the GPU's
shortest path delay plus the hold margin, which at FF is 18.4 ps for the
register port, 22.7 ps for the hit inputs and 25.4 ps for the L1 response
inputs in layout 13 J (layout 03 I: 11.6, 12.2 and 12.2 ps). For hold at an
output, the lateness of the receiving clock plus the receiver's hold time
must stay within the output hold margin. Every input's hold margin grew
from layout 03 I to layout 13 J, but several setup margins and output hold
margins shrank, most at the register port inputs (151.1 ps of setup less),
at ``hit_ready`` and ``tri_ready`` (18.6 and 19.4 ps of setup less) and at
the scan outputs (35.6 ps of hold less), so a GPU that was timed against the
figures of release 1.1 or 1.2 must check every interface again against this
table.

6 Resets
========

Each clock domain has its own reset, ``rst_core_n`` for clk_core and
``rst_reg_n`` for clk_reg, both asserted low. What each reset does at the
ports is given in the specification, section 10.2, and the interface
description, section 7. Only the reset synchronizers' flip-flops are cleared
asynchronously. Every other register resets synchronously, because ASAP7's
scan flip-flops have no asynchronous reset, so a reset takes effect only
while its clock runs. The sequence of each domain is given in the following
table.

=========== ========================================= =========================================
Step        rst_core_n                                rst_reg_n
=========== ========================================= =========================================
Assertion   At any time, with both clocks running     At any time, with both clocks running
In the      Registers reset at the next clk_core      Register port and crossing reset at the
block       edge. The clk_reg side sees the reset     next clk_reg edge. The clk_core side sees
            through a synchronizer.                   the reset through a synchronizer.
Release     The domain leaves reset at the second     The domain leaves reset at the second
            clk_core edge after the pin rises         clk_reg edge after the pin rises
            (``reset_sync``).                         (``reset_sync``).
After it    Tag scrub of 256 clk_core cycles, with    Accesses may start. The core side runs on
            ``hit_ready`` and ``l1_rsp_ready`` low.   throughout.
Shortest    12 clk_core cycles, both clocks running   5 clk_reg cycles, both clocks running
pulse in
the
testbench
=========== ========================================= =========================================

The testbench asserts and releases both resets together at start, and each
alone in mid-traffic. Other orders, shorter pulses and resets with a clock
stopped were not simulated.

A core reset drops every request in flight, so the units that share the
interfaces must be reset with it, as follows.

- The L1 must forget every request that this block made before the reset,
  and send no response beat for it afterwards. In the RT core the L1 shares
  ``rst_core_n`` with traversal, which gives this (the interface
  description, section 5). The block holds ``l1_rsp_ready`` low through the
  reset and the scrub, and a beat that arrives later with no request
  outstanding is dropped and sets ``ERROR.stray_beat``.
- Traversal must not wait for outputs of hits that it sent before the
  reset, since the block drops them.
- The register bus master sees ``reg_ack`` held low during a core reset, and
  an access that waits across it is performed once afterwards. Across a
  register reset the master drops its access and starts it again.

7 Scan test
===========

Scan is full and muxed, with 17 chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 hold the clk_core flip-flops and chain 16
the clk_reg ones, so no chain crosses between the clocks. Only the eight
flip-flops of the four reset synchronizers are left out, since they have an
asynchronous clear. The test controls are given in the following table.

=============== =========== ======= =============================================
Control         Functional  Shift   Effect
=============== =========== ======= =============================================
``scan_en``     0           1       Scan flip-flops shift; clock gates open
                                    (test enable)
``test_mode``   0           1       Reset synchronizers bypassed, so each reset
                                    pin drives its domain's resets directly
=============== =========== ======= =============================================

Because ``test_mode`` passes the reset pins straight through, both resets
must be held high (inactive) while chains are shifted.

The chains of the routed netlist are given in the following table (source:
the chain table ``temuco_dmm_chains.rpt`` of the hand-off views of Layout
13 J, written by the project's chain tracer from the final netlist). A chain
with an odd number of inversions gives the complement of its input at its
output. The scan stage of release 1.3 built the chains again, so they differ
from those of releases 1.1 and 1.2 (section 9.3) in length and polarity.

=========================== ======== ========== ==========
Chains                      Clock    Flip-flops Polarity
=========================== ======== ========== ==========
0, 2, 4, 6, 8, 10, 12, 14   clk_core 874        true
1, 3, 5, 7, 9, 11, 13, 15   clk_core 873        inverted
16                          clk_reg  60         true
=========================== ======== ========== ==========

All 14,036 scan flip-flops are on a chain, and the chains of each clock
differ by at most one flip-flop in length. The project's scan flush
simulation shifted a pattern through all 17 chains of the routed netlist
(1,034 shifts) and found no mismatch (Own 13 J).

Shift mode is constrained by ``shift.sdc``. Both clocks run at 10 ns, still
as asynchronous clocks, with ``scan_en`` and ``test_mode`` set to 1 by case
analysis. The port budgets stay as in functional mode, so the scan pins
keep 420 ps (clk_core chains) and 1.6 ns (clk_reg chain) against the mean
clock arrival, and everything else of the 10 ns is margin. The crossings and
resets are bounded by one shift period. Hold is the same as in functional
mode because the clock tree is the same. The slacks are given in the
following table (source: Sign-off 13 J).

============== ============ ============ ============
Mode           SS           TT           FF
============== ============ ============ ============
Shift, setup   +8,035.4 ps  +8,133.3 ps  +8,188.2 ps
Shift, hold    +23.0 ps     +16.9 ps     +11.3 ps
============== ============ ============ ============

No capture mode is constrained. In both signed-off modes ``scan_en`` and
``test_mode`` are constants, so no sign-off path starts at them. The layout
flow times them as free inputs at 943 ps with the functional budgets. In
layouts 03 G and 03 I its ECO stage left one group of such paths short,
from ``test_mode`` through the reset bypass into the register port's
clk_reg registers, which the crossing bound of 943 ps limits (worst -2.2 ps
at SS, to ``u_reg_cdc.held_addr[2]``, Layout 03 I; -6.4 ps in layout 03 G).
In layout 13 J the ECO stage ends with no path short, and the worst path
under the crossing bound keeps +28.9 ps (Layout 13 J). Neither signed-off
mode has these paths, because ``test_mode`` is a constant in both.

8 Timing models and estimates
=============================

8.1 Models
----------

The block is timed in every mode at three corners, and two timing models are
written for each corner and mode, as given in the following table. One set
of RC rules serves every corner.

====== ========= ========= ======================================= ===========================
Corner Supply    Junction  Used for                                Models
====== ========= ========= ======================================= ===========================
SS     0.63 V    100 C     Sign-off timing, skew report            ``temuco_dmm_ss_*.lib``,
                                                                   four files
TT     0.70 V    25 C      Sign-off timing, power, clock slew,     ``temuco_dmm_tt_*.lib``,
                           static drop                             four files
FF     0.77 V    0 C       Sign-off timing                         ``temuco_dmm_ff_*.lib``,
                                                                   four files
====== ========= ========= ======================================= ===========================

Each model is written in its own session, from its mode's constraints
without their driving cells, so that the GPU's own drivers count instead. Its
generator leaves out path exceptions with ``-through`` or ``-to``, which here
are the bounds and hold exclusions between clk_core and clk_reg inside the
block, so the model can be tighter than the block. In the functional mode
the SS propagated models give clk_core a minimum period of 917.3 ps and
clk_reg one of 383.3 ps, and the SS ideal models 908.4 ps and 371.1 ps
(Layout 13 J; layout 03 I: 911.0, 491.2, 906.9 and 482.5 ps). The shift
models give the same minimum periods within 0.01 ps, except that the SS
ideal shift model gives clk_core 907.2 ps.

The two models of a corner and mode serve the tops given in the following
table. Read in the other clock mode, a model is wrong by up to the block's
insertion delay. With an ideal clock, OpenSTA takes the propagated model's
clock tree path (section 5.1) off every check, and the ideal model holds no
latency for a propagated clock to add to.

=========================== ============================== ===============================
Top                         Model                          Block's registers clocked at
=========================== ============================== ===============================
Ideal clocks (placement,    ``temuco_dmm_<corner>_<mode>`` The ideal edge, as in flat
early timing)               ``_ideal.lib``                 timing with ideal clocks
After the GPU's clock tree  ``temuco_dmm_<corner>_<mode>`` The arrival at the clock pin
                            ``_propagated.lib``            plus the block's own tree
=========================== ============================== ===============================

8.2 Derates and margins
-----------------------

The model generator applies the constraints' derates to the setup and hold
arcs but not to the clock-to-output arcs, which therefore came out 5% fast
at SS and 5% slow at FF. The hand-off step edits each written model with
``scripts/model_margin.py``, as given in the following table, and notes the
edit in the file's first line.

=================================== ============================ ============================
Arcs and pins                       Ideal model                  Propagated model
=================================== ============================ ============================
Clock to output, late (max) delay   times 1.05, plus 1 ps        times 1.05, plus 3 ps
Clock to output, early (min) delay  times 0.95, less 1 ps        times 0.95, less 3 ps
Setup requirement                   plus 1 ps                    plus 3 ps
Hold requirement                    plus 1 ps                    plus 3 ps
Arcs of ``rst_core_n``,             as written                   those of the ideal model
``rst_reg_n``
Clock pin capacitance               plus the wire of the clock   as written, wire included
                                    port's net (0.26 fF on
                                    clk_core, 0.19 fF on
                                    clk_reg in layout 13 J)
=================================== ============================ ============================

The derate is exact on the clock-to-output arcs, because every cell and net
of such a path, the block's clock tree included, carries the same 5%, and no
port path passes through a macro. The resets are bounded with the clock
latency ignored (section 5.2), so their arcs must hold no latency. The
propagated generator takes the capturing register's latency off them, which
made them 249 ps optimistic, so the propagated model takes the ideal model's
reset arcs. An ideal clock net has no wire in the generator, so the ideal
model's clock pins get the wire of their port net back for the GPU's clock
tree.

Each margin moves its arc to the pessimistic side. The 1 ps covers table
interpolation, which left the derated ideal models within 0.21 ps of flat
timing at every port (Own 03 G). The further 2 ps of the propagated model
cover its clock pin. The model sees the GPU's driver load the pin with a
lumped capacitance and then a ramp of that slew, where flat timing sees the
driver load the wire to the block's root buffer. On layout 03 G (9.05 fF
at the pin, of it 6.8 fF of wire), with a BUFx4 on the pin (about 33 ps of
slew at SS), that put the block's registers about 2 ps later in the model
than in flat timing, which gave at most 2.07 ps of optimism on a setup arc
and 1.66 ps on an early clock-to-output arc before the margin (Own 03 G).
Layout 03 I had 0.44 fF of wire there, and layout 13 J has 0.26 fF on
clk_core and 0.19 fF on clk_reg (section 5.1). The propagated models of
both read at least 2.4 ps pessimistic (section 8.3). The error grows with
the wire (section 8.3) and with the slew at the pin, so a GPU tree that
drives the pin more weakly than a BUFx4 must repeat the comparison of
section 8.3 with its own driver.

The models hold the block's derates. A top that derates every cell delay
derates the models' clock-to-output arcs once more, which is pessimistic.

8.3 Comparison with flat timing
-------------------------------

``make model-check`` compares every port of the SS models for setup and of
the FF models for hold, in both modes, each model in its own clock mode,
with flat timing of the routed netlist and its SPEF in the same top, which
holds one instance of the block (``scripts/model_vs_flat.py``, in OpenSTA).
The top reads the block's SDC view of the mode at its own ports, so the
clocks, uncertainties, budgets, the BUFx4 on every input and clock pin and
the 6 fF on every output are the block's. With propagated clocks, the port
delays count from the clock arrival at the view's reference register, taken
from the flat run and used in both runs. A port's slack is that of its worst
path, from an input or to an output. The check fails where a model gives
any port more slack than flat timing, or leaves out a port that flat timing
times. ``make model-check-bad`` shows it failing on a model with one hold
arc 100 ps too small.

The worst difference over the ports, model slack less flat slack, is given
in the following table for the models of release 1.0 on layout 03 G, for
the generator of release 1.1 on layout 03 G (Own 03 G), for the models of
release 1.1 on layout 03 I (Own 03 I) and for those of release 1.3 on
layout 13 J (Own 13 J, ``make model-check``). A negative difference is
pessimistic, a positive one optimistic. Each row covers 1,244 timed ports
for setup and 1,242 for hold in release 1.1, and 1,245 and 1,243 in release
1.3, which reads ``reg_wdata[2]``. The shift mode gave the same worst
differences as the functional mode except at the resets.

=========== ===== ===================== ============ ============ ============ ============
Top's       Check Release 1.0 model,    Release 1.0  Release 1.1  Release 1.1, Release 1.3,
clocks            worst port (03 G)     model,       generator,   03 I         13 J
                                        optimistic   03 G
                                        ports
=========== ===== ===================== ============ ============ ============ ============
Ideal       Setup +245.5 ps (resets),   659          -0.82 ps     -0.83 ps     -0.89 ps
                  +75.3 ps (others)
Ideal       Hold  +33.5 ps              1,237        -0.79 ps     -0.70 ps     -0.70 ps
Propagated  Setup +249.0 ps (resets),   1,243        -0.93 ps     -2.42 ps     -2.48 ps
                  +27.6 ps (others)
Propagated  Hold  +17.6 ps              401          -1.34 ps     -2.73 ps     -2.77 ps
=========== ===== ===================== ============ ============ ============ ============

On layouts 03 I and 13 J both clock port nets hold little wire (section
5.1), so the 2 ps of the propagated models' margin meant for the clock
pin's wire (section 8.2) are mostly left over, which makes the propagated
models about 2 ps more pessimistic than on layout 03 G. The resets' arcs
read 4.8 to 11.9 ps pessimistic on layout 03 I and 1.6 to 17.2 ps on layout
13 J.

Within these conditions, no model gives a port more slack than flat timing
(Own 13 J), so the GPU can time setup and hold at its interfaces with the
models. An earlier layout of release 1.3 (13 G) failed this check at 50
clk_reg port checks, up to 0.67 ps optimistic, because its clk_reg root
buffer stood 69 um north of the pin on 10.15 fF of wire. The tree stage now
places each root buffer beside its clock pin (runs, record 17).

Two traps of flat timing in OpenSTA 3.1 showed in the runs of release 1.1,
and a GPU-level flat run must avoid them as well. Read with
``read_spef -path`` alone, the block's port nets keep no wire, because they
cross the instance boundary (1,269 drivers partly unannotated, 6.8 fF lost on
clk_core), so the check reads those nets once more at the top. A clock gate
whose test enable is held at 1 passes no rising edge, so in shift mode the
gated registers lose the rising edge of their clock. The check therefore
holds the scan flip-flops' SE pins at 1 in place of ``scan_en``, which
leaves the clock gates' timing unchanged.

8.4 Estimates
-------------

The kit's SRAM macros have one timing view only, at the typical corner
(nominal 0.7 V, 25 C). Every corner reads that view, and the constraints
derate the macros by 10% early and late, twice the 5% of the cells. Figures
that rest on the macros' views are estimates, as follows.

- Setup and hold of every path to or from a macro, at every corner. On
  layout 13 J the worst slacks at a macro's input pin are +42.2 ps of setup
  at SS (an address pin of the low request-context macro) and +14.6 ps of
  hold at FF (a write data pin of the ancestor-cache data macro of way 0),
  in the functional mode (Sign-off 13 J; layout 03 G: +37.8 ps at a
  block-buffer address pin and +11.9 ps at a request-context write data
  pin). The worst setup path from a macro's output, a read data pin of the
  even block-buffer macro, keeps +38.0 ps at SS (Sign-off 13 J). The
  block's worst paths touch no macro: setup +35.0 ps at SS in the
  interpolator, and hold +11.3 ps at FF between two scan flip-flops of the
  block fetch (Sign-off 13 J). On layout 03 I the worst hold path, +9.2 ps
  at FF, ended at a request-context macro's write data pin, so it was an
  estimate.
- The minimum-period checks at the macros' clock pins, and the model's
  minimum period, which includes the macro paths.
- The SRAM clock pin arrivals of section 5.1, which rest on the views' pin
  capacitance.
- The macros' power, hence the total power, the rail current and the static
  drop of section 4.

No port path passes through a macro (section 2.2), so the port budgets, the
port margins and the model's port arcs rest on the standard cells alone.

9 Release 1.2: functional ECO 1
===============================

9.1 What changed
----------------

Release 1.2 added one setting, made as an ECO on the routed database of
release 1.1 (layout 03 I). Its layout is called layout E1. Nothing changed at
the pins: every pin shape, the pin order, the outline, the macros, the
supply grid, the clock tree and the place of every cell of layout 03 I
stayed as they were. Release 1.3 keeps the function of release 1.2 but
replaces its layout and views (section 10). What the chip team saw in
release 1.2 is given in the following table. The interface description and
the specification give the full rules, which release 1.3 keeps.

========================= ===================================================
Item                      Release 1.2
========================= ===================================================
``CONTROL`` bit 2         ``probe_disable``, read and write, reset 0: every
                          ancestor-cache probe returns a miss, so each hit
                          walks its whole path; the micro-triangles are the
                          same bit for bit. Fills go on, so clearing the bit
                          resumes hits at once
``PROBE_HITS``,           With the bit set, PROBE_HITS does not count and
``PROBE_MISS``            PROBE_MISS counts every probe
``ID`` bits 15:8          Version 2 (1.1: 1)
Resets                    A core reset clears the bit; ``rst_reg_n`` alone
                          leaves it
Targets                   Throughput and the 18-cycle parent-hit latency hold
                          with the bit clear; with it set, a hit takes the
                          latency of a probe miss
Scan                      Three more flip-flops: chains 4 and 5 and chain 16
                          are one longer, and their polarity changes
                          (section 9.3)
========================= ===================================================

Register write data bit 2 is now read, so ``reg_wdata[2]`` is no longer an
unread input. It crosses into clk_core under the register port's existing
crossing, held with the other write-data bits until the request toggle has
crossed.

9.2 Views
---------

Release 1.2 built every view of section 1 from the ECO's database, the chain
table ``temuco_dmm_chains.rpt`` included, and each replaced the view of the
same name of release 1.1. Its abstract had every pin, shape and the pin
order of release 1.1's, so a top placed with the 1.1 abstract needed no
change of floorplan or pin route. The GDS, DEF, netlists, parasitics and
timing models changed where the ECO's cells and nets lay. The router test
on the abstract and the comparison of the timing models with flat timing
were run again on the ECO's views (runs, record 16). The ECO's own make
targets and configuration belong to the commit of release 1.2, and the
views of release 1.3 replace those of release 1.2 (section 10.4).

9.3 Scan chains
---------------

Each new flip-flop went on a shortest chain of its clock, so the chains of
each clock still differed by at most one flip-flop. The chains of layout E1
are given in the following table (source: the chain table of the ECO's
views). Release 1.3 has chains of its own (section 7).

========================== ======== ========== ==========
Chains                     Clock    Flip-flops Polarity
========================== ======== ========== ==========
0, 2, 7, 8, 10, 12, 13, 15 clk_core 873        inverted
1, 3, 4, 5, 6, 9, 11, 14   clk_core 874        true
16                         clk_reg  60         true
========================== ======== ========== ==========

9.4 Timing and clocks
---------------------

The ECO added 38 cells (29 copied gates, three flip-flops, six hold
buffers) and removed 13, and moved none. The figures before and after it
are given in the following table (sources: Sign-off 03 I, Own 03 I and
Sign-off E1). The skew is that of the project's skew script of the time,
which counted the registers only. Over every clk_core sink, the SRAM clock
pins included, layout 03 I had 90.6 ps (section 5.1), and layout E1 kept
its tree.

=============================== ============== ==============
Figure                          03 I (1.1)     E1 (1.2)
=============================== ============== ==============
Setup, SS                       +38.6 ps       +38.6 ps
Hold, FF                        +9.2 ps        +8.6 ps
clk_core mean insertion, SS     250.2 ps       250.2 ps
clk_reg mean insertion, SS      94.6 ps        95.4 ps
Port registers off the mean     28.9 ps        29.0 ps
clk_core skew at the            68.1 ps        68.2 ps
registers, SS
Static drop, VSS / VDD          1.53 / 1.44 %  1.53 / 1.44 %
Power, TT                       74.79 mW       74.80 mW
Closed reserved tracks          0              0
=============================== ============== ==============

The worst hold path of layout E1 ran from ``reg_wdata[1]`` to
``u_reg_cdc.held_wdata[1]``, whose leaf clock net ``held_wdata[2]`` joined.
Every clock net that no new flip-flop joined kept its wiring, and the three
joined leaves are ``clknet_leaf_78_clk_core``, ``clknet_leaf_86_clk_core``
and ``clknet_leaf_2_clk_reg``.

10 Release 1.3
==============

10.1 What changed
-----------------

Release 1.3 is a new build of the release 1.2 function, not an ECO. Each of
the ten SRAM macros takes its clock through a clock gate of its own (the
kit's ICG), whose enable is the macro's CE and whose test enable is
``scan_en``. Synthesis ran at high effort (runs, record 18), and the
placement and the clock tree were built again (layout 13 J). The function,
the registers and the ID (version 2) are those of release 1.2. The outline,
the pins and their order, the abstract, the reserved tracks, the macro
places and the supply grid are unchanged. What the chip team sees is given
in the following table (sources: Sign-off 13 J, Own 13 J, Layout 13 J and
Sign-off E1; Own 03 I and Layout 03 I for the skew and the clk_reg pin of
the tree that release 1.2 kept).

========================================== ================ ================
Figure                                     E1 (1.2)         13 J (1.3)
========================================== ================ ================
Power, TT, workload                        74.80 mW         49.74 mW
Static drop, VDD / VSS                     1.44 / 1.53 %    1.47 / 1.16 %
clk_core skew over every sink, SS          90.6 ps (03 I)   37.1 ps
clk_core mean insertion, SS                250.2 ps         245.7 ps
clk_reg mean insertion, SS                 95.4 ps          89.8 ps
clk_reg pin capacitance, SS                2.63 fF (03 I)   2.44 fF
Port registers off the mean, clk_core, SS  29.0 ps          17.4 ps
Setup, SS                                  +38.6 ps         +35.0 ps
Hold, FF                                   +8.6 ps          +11.3 ps
Closed reserved tracks                     0                0
========================================== ================ ================

10.2 Power
----------

The sign-off workload draws 49.74 mW at TT (Sign-off 13 J) against 74.80 mW
in release 1.2, within the release's bar of 65.0 mW (the specification,
section 13.4). Most of the saving lies in the macros, whose views charge
every clock edge whether or not the macro is enabled. Behind its gate a
macro gets only the edges of its enabled cycles. The macros' power as their
views give it, from the instance power of each sign-off run, is given in
the following table beside the saving that the specification expects from
each macro's duty in the workload. It leaves out the 16.8 mW that the
specification adds for the macros (section 4).

==================== ========= ========== ========== =========== ==========
Macros               Instances E1 (1.2)   13 J (1.3) Saving      Expected
==================== ========= ========== ========== =========== ==========
Cache data           4         12.02 mW   2.39 mW    9.63 mW     9.56 mW
Cache tags           2         6.19 mW    2.31 mW    3.88 mW     3.72 mW
Block buffer         2         6.53 mW    1.31 mW    5.22 mW     4.72 mW
Request context      2         6.94 mW    2.75 mW    4.19 mW     3.48 mW
All                  10        31.69 mW   8.77 mW    22.92 mW    21.5 mW
==================== ========= ========== ========== =========== ==========

The ten clock gates draw 0.05 mW and the ten branch buffers that feed them
0.12 mW (Sign-off 13 J), so the macros and their gates draw 8.82 mW
together. These figures rest on the macros' typical-only views and are
estimates (section 8.4). The rail current falls from 106.9 mA to 71.1 mA,
9.1 A for 128 blocks. The static drop falls from 1.53% to 1.16% on VSS and
rises from 1.44% to 1.47% on VDD (section 4).

10.3 Clock tree
---------------

The clk_core tree was built again, and the project's skew script now counts
every clk_core sink, the ten SRAM clock pins included. The skew over every
sink is 37.1 ps at SS (Own 13 J), against 90.6 ps in releases 1.1 and 1.2
and the specification's 80 ps. The SRAM clock pins were planned 10 ps after
the registers' mean arrival and arrive 6.6 to 14.6 ps after it (section
5.1). The enables of their gates keep at least +191.6 ps of setup at SS
(Sign-off 13 J).

The mean insertion delay, from which the port budgets count, is 245.7 ps
for clk_core and 89.8 ps for clk_reg at SS, against 250.2 ps and 95.4 ps in
release 1.2, so the GPU's clock tree must balance the block's clock pins
with the means of section 5.1. The root buffer of each clock now stands
beside its pin, and the models give the clock pins 2.52 fF (clk_core) and
2.44 fF (clk_reg) at SS, against 2.69 fF and 2.63 fF in release 1.1
(section 5.1).

10.4 Views
----------

``make handoff`` built every view of section 1 from layout 13 J, and each
replaces the view of the same name of release 1.2. ``make check-lef-pins``
compares the abstract's pins with those of the release 1.2 abstract: all
1,301 pins, the supply pins included, with their 1,369 shapes, the pin
order and the size of 152.28 by 228.42 um are the same (Own 13 J). Nothing
therefore changes at the pins, the reserved tracks (none closed, all 893 on
M6 and 595 on M7 open in the abstract), the outline or the placement rules
of section 3.3, and a top placed with the 1.2 abstract needs no change of
floorplan or pin route. The router test passed on the 1.3 abstract
(section 3.4).

The GDS, DEF, netlists, parasitics, the constraints with their reference
pins (section 5.2), the chain table and the timing models change. No
timing model gives a port more slack than flat timing (section 8.3).

10.5 Scan chains
----------------

The scan stage built the chains again, and the three flip-flops that
release 1.2 added now come from synthesis. There are 16 chains of 873 and
874 flip-flops on clk_core and one of 60 on clk_reg, 14,036 scan
flip-flops in all as in release 1.2, given in the following table (source:
the chain table of the hand-off views of Layout 13 J). Chains 0 to 3, 5 and
8 to 12 differ from those of release 1.2 in length and polarity (section
9.3), so test patterns must be generated from the netlist of release 1.3.

=========================== ======== ========== ==========
Chains                      Clock    Flip-flops Polarity
=========================== ======== ========== ==========
0, 2, 4, 6, 8, 10, 12, 14   clk_core 874        true
1, 3, 5, 7, 9, 11, 13, 15   clk_core 873        inverted
16                          clk_reg  60         true
=========================== ======== ========== ==========

10.6 Timing
-----------

Setup and hold were closed again at every corner and in both modes. The
figures are given in the following table (sources: Sign-off E1 and Sign-off
13 J).

========================================== ================ ================
Figure                                     E1 (1.2)         13 J (1.3)
========================================== ================ ================
Setup, functional, SS                      +38.6 ps         +35.0 ps
Hold, FF                                   +8.6 ps          +11.3 ps
Port registers off the mean, clk_core,     29.0 ps          17.4 ps
SS (limit 47 ps)
Port registers off the mean, clk_reg,      8.6 ps           0.8 ps
SS (limit 200 ps)
========================================== ================ ================

The worst setup path of layout 13 J lies in the interpolator, from
``stage3_offset[5]`` to ``stage4_displacement[0][9]``, and the worst hold
path runs between two scan flip-flops of the block fetch, from
``g_context[49].entry_index[2]`` to the scan input of
``g_context[51].entry_index[1]``. Neither touches a port or a macro. The
port margins (section 5.3) and the timing models (section 8) are those of
the new tree.

11 Releases 1.4 and 1.5: spare cells and metal-only ECOs
========================================================

11.1 Release 1.4
----------------

Release 1.4 is a new build of the release 1.3 function with spare cells in
its base layers, so that a later change to the logic needs new masks for
some metal and via layers only. The RTL, the registers and the ID (version
2) are those of release 1.3. The outline, the pins and their order, the
abstract, the reserved tracks, the macro places and the supply grid are
unchanged, because the floorplan, pin and grid steps are those of release
1.3, and ``make check-lef-pins`` compares the abstract's pins with those of
release 1.2 in each sign-off run (section 10.4). Placement, the clock tree
and the scan chains were built again, so the GDS, DEF, netlists, parasitics,
the constraints' reference pins, the chain table and the timing models
change.

The spare cells stand in 123 groups of 12 cells, 1,476 cells in all, as
given in the following table (the specification, section 12.6). All are
cells of the kit's L library.

========== ======== ========= ===== ============================================
Kind       Cell     Per group Cells Inputs
========== ======== ========= ===== ============================================
Flip-flop  SDFHx1   1         123   D on the tie-low cell, CLK on an ungated
                                    leaf net of its clock, SE on ``scan_en``, SI
                                    and QN in a scan chain
Inverter   INVx1    2         246   Tie-low cell
Buffer     BUFx2    1         123   Tie-low cell
NAND2      NAND2x1  2         246   Tie-high cell
NOR2       NOR2x1   2         246   Tie-low cell
AOI22      AOI22x1  1         123   Tie-high cell
OAI22      OAI22x1  1         123   Tie-low cell
Tie-high   TIEHIx1  1         123   None
Tie-low    TIELOx1  1         123   None
========== ======== ========= ===== ============================================

Every spare input is held by its group's tie cell, and every logic output is
left open. Instances are named ``spare_GROUP_KIND_NUMBER``
(``spare_007_nand_2``, say) and the tie nets ``spare_GROUP_high`` and
``spare_GROUP_low``, so a query by name finds them. The groups follow the
placeable area: a lattice over the band between the macro rows, one row of
groups in each edge strip and in the strip above the block-buffer pair, a
column in each channel and gap between macros, and one group at each of the
three clusters of register pins on the south edge, whose flip-flop is on
clk_reg. No placeable point lies farther than 16 um (Manhattan) from a
group's centre, and ``make check-spares`` holds every kind within 18 um of
every placed logic cell (the specification, section 12.6).

The groups are placed fixed before global placement, and the logic is placed
around them. The logic spares, their ties and the tie nets are dont_touch,
so that no repair resizes, buffers or removes them. Each stage from
placement to finish compares every spare with the list that placement writes
(cell, place, orientation, status and the nets on its data inputs) and stops
on any difference.

The 123 spare flip-flops, 120 on clk_core and 3 on clk_reg, are sinks of
their clock and members of its scan chains. Before the tree, the clock pin
of each is joined to its clock's root net, so the tree builder puts it on an
ungated leaf, and it counts in the skew. The scan stage splits the scan
flip-flops of each clock, spares included, into chains of equal count by
placement, and stitches each spare through SI and QN with its D left on the
tie. An ECO that takes a spare flip-flop therefore changes no clock or scan
connection, only the net on D. The chain table grows by the spare
flip-flops, and the chains of each clock still differ by at most one
flip-flop, which the project's chain tracer checks. The chains are given in
the following table (the specification, section 12.6, for the 1.4 layout,
and section 10.5 for release 1.3). Test patterns must be generated from the
netlist of release 1.4.

=========== ======== =============== ===========================
Chains      Clock    Flip-flops, 1.3 Flip-flops, 1.4
=========== ======== =============== ===========================
0 to 15     clk_core 873 or 874      881 each (120 spares in
                                     all)
16          clk_reg  60              63 (3 spares)
All                  14,036          14,159
=========== ======== =============== ===========================

11.2 Release 1.5
----------------

Release 1.5 is ECO 2, made on the routed database of release 1.4. Its layout
is called layout E2. It adds the setting ``CONTROL.halt_on_error`` and sets
the ID version to 3. The ECO only reconnects spare cells, with new wire on
M1 to M4 and vias V1 to V4. No cell is added, removed, moved or resized, and
every wire on M5 and above, every clock net, the supply grid and every net
outside the change stay as in release 1.4. Nothing changes at the pins. The
abstract is that of release 1.4 byte for byte, and ``make eco2-views``
compares it and the chain table with the views of release 1.4. What the chip
team sees is given in the following table. The interface description,
section 6.3, gives the full rules.

====================== ====================================================
Item                   Release 1.5
====================== ====================================================
``CONTROL`` bit 3      ``halt_on_error``, read and write, reset 0: while it
                       is 1 and an ``ERROR`` bit is 1, ``hit_ready`` is
                       low. Hits already taken complete, and outputs and L1
                       responses go on. Clearing the bit or the ``ERROR``
                       bits lets hits in again
``ID`` bits 15:8       Version 3 (1.4: 2)
Resets                 A core reset clears the bit, ``rst_reg_n`` alone
                       leaves it
``reg_wdata[3]``       Read, through a port buffer, into the register
                       port's crossing
Cells                  19 spares used (15 gates, one port buffer, three
                       flip-flops), none added, removed, moved or resized
                       (runs, record 19)
Scan                   The chain table of release 1.4. The three spare
                       flip-flops taken now hold ``halt_on_error``,
                       ``held_wdata[3]`` and ``access_wdata[3]``
Abstract               That of release 1.4, byte for byte
Timing models          Renewed, with setup and hold arcs of
                       ``reg_wdata[3]`` to clk_reg
====================== ====================================================

Register write data bit 3 is now read, so ``reg_wdata[3]`` is no longer an
unread input, and ``reg_wdata[31:4]`` remain unread (section 2.2 gives
release 1.3's list). Its port buffer is the spare buffer nearest its pin,
``spare_000_buffer_1``, 2.0 um from it, so the port net stays short for the
timing models' lumped pin load. The bit crosses into clk_core under the
register port's existing crossing, as bit 2 did in release 1.2 (section
9.1). The timing models of release 1.5 give ``reg_wdata[3]`` setup and hold
arcs to clk_reg, which the models of release 1.4 lack, and the router test
on the abstract and the comparison of the models with flat timing run again
on the views of release 1.5. Since three spare flip-flops of the chains now
capture logic, test patterns must be generated from the netlist of release
1.5, although the chain table is unchanged.

Release 1.5 needs new masks only for the layers whose merged shapes differ
from those of release 1.4. They are found by a per-layer XOR of the merged
shapes of the two GDS (``make eco2-wiring-check``), which fails if any layer
outside M1 to M4 and V1 to V4 differs, so the base layers, M5 and every
layer above keep the masks of release 1.4. The exact list of differing
layers, which is the mask set of release 1.5, is given in runs, record 19,
and in the README. The via that reaches the ``reg_wdata[3]`` pin puts an M5
landing inside the pin, which leaves the merged M5 shapes as they were.

Both releases are built and signed off by one ``make signoff``, the base
with ``signoff/temuco_dmm.toml`` and the ECO with
``signoff/temuco_dmm_eco2.toml``. Their sign-off figures, and what was not
checked on their layouts, are given in runs, record 19.

11.3 Making a later metal-only ECO
----------------------------------

A later change to the logic of a release with spares is made in metal the
way ECO 2 was. Its make targets are grouped in the Makefile's sections on
metal-only ECO 2, ECO 2 logic and ECO 2 wiring, and its sign-off
configuration is ``signoff/temuco_dmm_eco2.toml``. A later ECO copies these
under its own name, with its own patch and list of changed registers, and
starts from the routed database of the release it changes (``ECO2_START``).
The steps are given in the following table. Each step runs again only when
its inputs change, and stops on the first fault.

========== ===================== ==============================================
Step       Target                Work
========== ===================== ==============================================
Source     ``eco2-src``          The change to the RTL, bench, model, vectors,
                                 interface description and specification is one
                                 patch in ``eco/``
                                 (``eco/halt_on_error.patch``). Make copies
                                 these files into the ECO's build folder and
                                 applies the patch there with no fuzz, so the
                                 main line keeps the released RTL
Synthesis  ``eco2-synth``        The copy is synthesized with the unchanged
                                 script
Bench      ``eco2-bench``,       The copy's bench, mutants and coverage run as
           ``eco2-mutants``,     on the main line, and its generator must write
           ``eco2-coverage``,    the vectors that the patch holds
           ``eco2-cases-check``
Logic      ``eco2-logic``        ``scripts/eco_spares.py`` finds the registers
                                 that the change reaches, which must equal the
                                 Makefile's list, writes the new logic of each
                                 in the spare kinds, proves it with z3 against
                                 the patched synthesis, and maps each gate and
                                 flip-flop onto the nearest free spare of its
                                 kind (a flip-flop onto one of its clock). Port
                                 buffers are mapped first, at most 12 um from
                                 their pin. Any other spare may lie at most 40
                                 um from the mean of its pins, and at most 16
                                 um beyond the nearest spare of its kind. The
                                 change list names every pin that is
                                 reconnected, and names the new nets after the
                                 RTL's registers
Wiring     ``eco2-wiring``       ``scripts/eco2_wiring.py patch`` applies the
                                 change list to the routed DEF. A net that
                                 loses a pin loses the branch that served it,
                                 cut on M1 to M4, and a net that gains one
                                 keeps its wiring and is joined from it on M2
                                 to M4. In each round ``hold`` writes a scratch
                                 DEF with every other net held as special
                                 wiring, the router routes the new nets and
                                 joins on M2 to M4 (``flow/eco2.tcl``),
                                 ``splice`` puts the new wiring into the DEF,
                                 and the router checks the spliced layout. A
                                 marker beyond the start's becomes a keep-out
                                 for the next round, and the step fails after
                                 five rounds
Finish     ``eco2-finish``       Database, netlist and parasitics from the
                                 spliced DEF, and the merged GDS
Checks     ``eco2-wiring-check`` ``scripts/compare_wiring.py`` against the
                                 start (every other net, the clock nets, the
                                 supply grid, cells, pins, and nothing cut or
                                 added on M5 and above but inside a pin of the
                                 net), router markers no more than the start's,
                                 and the per-layer XOR of the GDS
Sign-off   ``signoff``           The sign-off command on the ECO's
                                 configuration, the own checks with the two
                                 above, and ``eco2-views``
========== ===================== ==============================================

The ECO's configuration includes the same locked limits and common settings
as the base. It reads the ECO's netlist, DEF and GDS, proves the routed
netlist against the patched synthesis, and takes every newly read input off
the unread-input list. Its ``[frozen]`` table starts from the base's routed
DEF and keeps the ports, pins, pin order, outline, placement, base layers
and clock tree, with M6 to M9 and V5 to V8 as frozen layers. M5 stays out of
the table because a via onto an M5 pin adds a landing inside the pin, and
the XOR shows M5 unchanged instead. Its goals hold cells added, removed,
resized and moved at 0, and each fault planted in the new logic must fail
its bench run.

Each of the ECO's own checks has a damaged input on which it must fail.
``make eco2-logic-bad`` takes the spare buffers near the ``reg_wdata[3]``
pin from the base. ``make eco2-wiring-bad`` asks for a cut below the allowed
layers and for new wiring on too few layers, and gives the checks an ECO
layout with an M5 wire added, with another net changed, with a cell moved
and with a wire half a track off, a GDS with an M6 shape added, and the base
layout with the change list's spares taken as used.

A spare that an earlier ECO took has its inputs off the ties or a load on
its output, so the mapping of a later ECO counts it as taken and uses free
spares only. On an ECO layout, ``make check-spares`` reads the change list,
checks that each spare it names has left its ties, and gives for each kind
the largest distance from a placed cell to a free spare, which bounds the
next change.

12 What was not checked
=======================

The whole sign-off run of layout 13 J (``make signoff RECORD=1``, without
the release bars) ended SIGNOFF PASS: 29 checks passed, and five had nothing
to judge (frozen, antenna, rebuilt, levels, record). The project's eleven
own scripts in the same run all passed, the utilization check among them
at 56.38% at the floorplan (section 2.1). Layout 13 I, synthesized at
medium effort, had failed that check at 55.30%, so synthesis for release
1.3 ran at high effort (runs, record 18). The sign-off run of layout 03 I with the release bars passed, with
all of the project's own scripts (runs, record 15). The following were not
checked, or not on layout 13 J.

- Dynamic drop, electromigration limits, and the drop during scan shift,
  when every flip-flop toggles, were not analysed. The power figure covers
  the functional workload at TT only, from a zero-delay simulation, so
  glitch power is left out.
- No crosstalk analysis was made, so the coupling between the GPU's nets on
  the reserved tracks and the block's wires beside them is unknown.
- The views were not used in a GPU-level placement, route or timing run,
  since the GPU's design is not part of this project. The router test of
  section 3.4 places one abstract, unrotated, in a top a little larger than
  the block, with 128 GPU nets and 32 nets to the block's pins; denser GPU
  routing beside and over the block, abutted neighbours, mirrored
  placements and other routers were not tried.
- The timing models were compared with flat timing at every port, for
  setup at SS and hold at FF in both modes, with a BUFx4 on every input and
  clock pin and 6 fF on every output (section 8.3). The TT models, hold at
  SS, setup at FF, other drivers, slews and loads, and the models' minimum
  periods, pulse widths and clock tree paths were not compared. The
  flat reference is OpenSTA's, not the sign-off command's.
- The skew over every clk_core sink and the SRAM clock pins' offsets were
  read at SS with late arrivals only (section 5.1). At TT and FF only the
  sign-off's offsets of the port registers were read.
- No capture mode, at-speed test or test pattern generation was checked. The
  scan check is the flush simulation of section 7.
- The reset sequences were simulated with both clocks running and pulses of
  at least 12 clk_core or 5 clk_reg cycles only.
- The DRC deck of the kit ran on 74 of the die's 368 windows, and its 35,443
  markers in 15 rules that stock blocks break too were not judged
  (Sign-off 13 J). The kit has no antenna rules and no LVS deck, so LVS
  traced the metal to the cells' pins without extracting devices. The SRAM
  macros are black boxes in both.
- Continuous integration proves the placed netlist equal to the RTL in the
  functional mode, with unknown values of the RTL taken as either value
  (run record 07, equivalence of the placed netlist). The sign-off
  equivalence of layout 13 J proved the routed netlist against the
  synthesized one, and its comparison with the RTL rests on random
  simulation for 600 of 43,575 compare points. All of these compare with
  ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs out.

12 Release 2.0: the two-lane derivative
=======================================

Release 2.0 is the block with two decode lanes (``NUM_LANES`` = 2), each
with its own interpolator, for one micro-triangle every 3 cycles, with the
version-3 function of release 1.5. The ID reads version 3 and lane count 2.
It has its own outline and pins and does not drop in where a one-lane
release sits. Its RTL is frozen and its first layout, run 20 E, has been
routed through GDS and the hand-off views; it is not signed off, and the
figures below may change with closure. Sections 2 to 11 describe the
one-lane releases and were not measured on it.

12.1 Outline and pins
---------------------

The outline is 177.714 x 266.490 um (47,359.0 um2), fixed at RTL freeze,
with the origin of the kit's track grid at the die origin. The core leaves
one row of 0.270 um empty at the north and south edges, and every shape of
the merged GDS lies inside the outline (Own 20 E). The macro rows stand
5.4 um in from the north and south edges as in the one-lane block.

The ports are those of the one-lane block, on the same edges and layers, and
each edge keeps the order of release 1.0's pins; the pins are spread evenly
over the longer edges. All 1,299 signal pins lie at the die edge, 0.024 um
wide, each centred on a track of its layer. The pin map is given in the
following table (``make pin-map`` on the floorplan of run 20 E), with the
span measured from the die origin along the edge.

=================================== ====== ===== ===== ==========================
Group                               Edge   Layer Count Span along the edge (um)
=================================== ====== ===== ===== ==========================
Hit request (``hit_*``)             west   M4    546   56.364 to 214.812 (y)
Micro-triangle output (``tri_*``)   east   M4    306   56.460 to 214.716 (y)
L1 read request (``l1_req_*``)      north  M5    66    2.268 to 38.172 (x)
L1 response (``l1_rsp_*``)          north  M5    258   27.468 to 175.452 (x)
Register port (``reg_*``)           south  M5    83    2.700 to 151.020 (x)
Clocks, resets, test controls       south  M5    6     118.524 to 125.580 (x)
Scan inputs and outputs             south  M5    34    126.972 to 175.020 (x)
=================================== ====== ===== ===== ==========================

``l1_rsp_valid`` and ``l1_rsp_ready`` keep their place among the
``l1_req_*`` pins, as in release 1.0, so the two L1 groups overlap.

12.2 Scan chains
----------------

The block has 16 clk_core chains and one clk_reg chain on the 17 scan
ports, 18,944 scan flip-flops in all, with the spare flip-flops among them.
The chains are given in the following table (the hand-off's chain table of
run 20 E). Each scan flip-flop drives its inverted output, so a chain's
polarity follows the count of inversions along it.

======== ========= ============ ========= =========
Chains   Clock     Length       Polarity  Count
======== ========= ============ ========= =========
0 to 15  clk_core  1,179, 1,180 mixed     16
16       clk_reg   68           true      1
======== ========= ============ ========= =========

Chains 2, 6, 10 and 14 have 1,179 flip-flops and inverted polarity; the
other clk_core chains have 1,180 and true polarity.

12.3 Clock, power and timing
----------------------------

The figures of run 20 E are given in the following table.

=================================== ========================================= ==================
Item                                Value                                     Source
=================================== ========================================= ==================
clk_core skew over every sink       35.7 ps over 18,880 registers and 10      Own 20 E
                                    SRAM clock pins (limit 80 ps)
Insertion delay                     345.7 ps mean, 332.4 to 368.1 ps          Own 20 E
SRAM clock pins from the register   +5.5 to +18.5 ps (planned +10 ps)         Own 20 E
mean
Port registers from the mean        within 23.5 ps (limit 47 ps)              Sign-off 20 E
arrival
Setup, worst                        +1.6 ps at SS (interpolator of lane 1)    Sign-off 20 E
Hold, worst                         +10.4 ps at FF (a scan link)              Sign-off 20 E
Power in the workload               76.32 mW at TT (est.), 32.18 mW of it in  Sign-off 20 E
                                    the macros, 8.32 mW in the clock tree
Energy per micro-triangle           190.3 pJ at 2.644 cycles (est.)           Sign-off 20 E
Static IR drop                      VDD 1.99%, VSS 2.83% (est.)               Sign-off 20 E
Placed cells                        170,658 (140,049 logic), 22,857.2 um2     Sign-off 20 E
SLVT share of cells                 18.3%                                     Own 20 E
=================================== ========================================= ==================

The block is not signed off: layout 20 E has one hold buffer with a 330.5
ps slew against the 320 ps limit (runs, record 20), and its figures will
change with closure.
