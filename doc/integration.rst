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
the Temuco-DMM interface description.

The figures below are from layout run 03 G, the final layout (flow of
commit b041cf8, unchanged to release 1.0), and from the whole sign-off run of
that layout. The release builds, from clean checkouts at the same thread
count, reproduced layout 03 G byte for byte (routed DEF, netlist and
parasitics), and the sign-off ran on such a build. Each figure names its source, with the keys of the following table.

=============== ==============================================================
Source          Meaning
=============== ==============================================================
Layout 03 G     Routed database, netlist, parasitics, stage logs and hand-off
                views of layout run 03 G
Sign-off 03 G   Whole sign-off run of layout 03 G (``make signoff``)
Own 03 G        The project's report scripts (conformance, clock skew,
                utilization, Vt mix, scan chains, scan flush) on layout 03 G
Query 03 G      Read-only timing query of layout 03 G (OpenROAD, the kit's
                libraries of each corner, the flow's parasitics), made for
                this document
=============== ==============================================================

The hand-off views are built by ``make handoff`` from one routed database,
into the run's ``handoff`` folder. They are listed in the following table.

================================ =============================================
View                             Contents
================================ =============================================
``temuco_dmm.lef``               Abstract: outline, signal pins, the M8 and M9
                                 straps as supply pins, obstructions on M1 to
                                 M7 with lanes open along the reserved tracks
                                 (section 3)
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
``MANIFEST.tsv``                 Size and SHA-256 checksum of every file above
================================ =============================================

2 Outline and pins
==================

2.1 Outline
-----------

The outline is fixed since RTL freeze. Core and die coincide, and the origin
of the kit's track grid is the die origin. The figures are given in the
following table.

=============================== ======================== ===============
Item                            Value                    Source
=============================== ======================== ===============
Outline                         152.280 x 228.420 um     Layout 03 G
Area                            34,783.8 um2             Layout 03 G
Utilization at the floorplan    56.01% (12,061.7 um2 of  Own 03 G
                                cells, 7,421.4 um2 of
                                macros)
Placed cells                    103,193                  Sign-off 03 G
Placed cell area                14,360.8 um2             Sign-off 03 G
SLVT share of cells             21.3%                    Own 03 G
Signal routing layers           M2 to M7, none above M7  Sign-off 03 G
Supply layers                   M1, M2, M5 to M9         Layout 03 G
=============================== ======================== ===============

The macro rows stand 5.4 um in from the north and south edges, so no macro
shape lies on an edge. The block cannot be rotated by 90 degrees, because M6
and M7 would then run against the kit's directions. Unrotated or mirrored, it
keeps the reserved tracks of section 3 on the GPU's grid when its origin is
placed as given there.

2.2 Signal pins
---------------

All 1,299 signal pins lie at the die edge, on M4 at the west and east edges
and on M5 at the north and south edges, 0.024 um wide. Each reaches from the
die edge inward, 0.096 um on the west edge and 0.084 um on the others, and no
pin extends beyond the outline. Neighbouring pins stand at least 0.192 um
apart on the west edge and 0.096 um apart on the others. The exact positions
are in the abstract. The pin map is given in the following table (source:
layout 03 G), with the span measured from the die origin along the edge.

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
03 G). Behind the buffers every data port meets a flip-flop or the enable of
a clock gate, and no macro (Query 03 G).

3 Reserved tracks
=================

Every fourth M6 and M7 track is reserved for the GPU's nets over the block,
counted from the kit's track 0 at the die origin (track 0, 4, 8 and so on).
The kit's grid (``make_tracks`` of the platform) has M6 horizontal and M7
vertical, both at a 0.064 um pitch from 0.016 um, so the reserved tracks have
a period of 0.256 um. The floorplan covers each with a routing blockage as
wide as the layer's wire (0.032 um) across the whole die, so the block's
router leaves them empty. The tracks are given in the following table
(sources: Layout 03 G for the tracks and the lanes of its abstract, Own 03 G
for the shapes).

===== =========== =============================== ===== ========= ===========
Layer Direction   Reserved track centres (um)     Count Shapes of Open lanes
                                                        the block in the
                                                        on them   abstract
===== =========== =============================== ===== ========= ===========
M6    horizontal  y = 0.016 + 0.256 k, k = 0..892 893   0         799
M7    vertical    x = 0.016 + 0.256 k, k = 0..594 595   0         475
===== =========== =============================== ===== ========= ===========

The count of the block's shapes on reserved tracks is the project's
conformance report on the routed database (wires, vias, straps and pins, each
0), which is also a hand-off view.

The abstract obstructs M1 to M7 over the whole block, apart from notches at
the signal pins and a lane 0.096 um wide that it leaves open along each
usable reserved track. A GPU wire
of minimum width (0.032 um) on the track then keeps the minimum spacing of
0.032 um to the lane's edges, where the block's nearest own tracks lie. The
M6 and M7 obstructions carry ``DESIGNRULEWIDTH 0.032``, so that the GPU's
router keeps the minimum spacing from them and not the larger spacing that
their drawn width would ask. The kit asks 0.072 um of spacing from metal
wider than 0.033 um, however, and the block's M6 and M7 power straps are
0.160 um wide. A GPU wire on the reserved track beside a strap would stand
only 0.032 um from it, so the abstract closes the two lanes beside every
strap: 94 on M6 and 120 on M7 at layout 03 G. Layout 03 E closed 94 and 60,
and the M7 count doubled when the M7 strap pitch was halved. No signal wire
or via of the block closes a lane. The closed tracks are still free of the
block's shapes, which the conformance report counts, but the GPU must not
route on them.

Wires drawn along one open M6 lane and one open M7 lane of the abstract of
layout 03 E, in a top of the block's size, passed the detailed router's own
check, and drew four spacing faults when the obstructions were read at their
drawn width (run record 12, hand-off views). That the GPU's router finds the
lanes by itself was not shown (section 9).

The tracks line up with the GPU's own every-fourth tracks only where the
block's origin sits on the GPU's grid with the right phase. The condition for
each orientation is given in the following table, for a GPU grid that also
starts its M6 and M7 tracks at 0.016 um with track 0 at the GPU origin.

=========== ===================================================
Orientation Block origin (X, Y) in the GPU, modulo 0.256 um
=========== ===================================================
R0 (N)      X = 0, Y = 0
MY (FN)     X = 0.072, Y = 0
MX (FS)     X = 0, Y = 0.220
R180 (S)    X = 0.072, Y = 0.220
=========== ===================================================

The block itself puts two kinds of shape on M6 and M7. Its power straps,
0.160 um wide, run midway between two reserved tracks, 0.128 um from each.
M6 carries one VDD and one VSS strap every 10.24 um (40 periods of the
reserved tracks), and M7 one of each every 5.12 um (20 periods), so that
every SRAM macro has straps of both supplies above it. Its signal routes use
the free tracks, clock trunks included (clock trunks route on M5 and M6).
The figures are given in the following table.

================================= ============================ ===============
Item                              Value                        Source
================================= ============================ ===============
M6 VSS straps, y (um)             0.144 + 10.24 k, 23 straps   Layout 03 G
M6 VDD straps, y (um)             5.264 + 10.24 k, and 1.680,  Layout 03 G
                                  226.704; 24 straps
M7 VSS straps, x (um)             0.144 + 5.12 k, 30 straps    Layout 03 G
M7 VDD straps, x (um)             2.704 + 5.12 k, 30 straps    Layout 03 G
Signal wire on M6                 54,183 um                    Layout 03 G
Signal wire on M7                 51,577 um                    Layout 03 G
Clock trunk wire off M5 and M6    0 um (279 trunk nets)        Own 03 G
Signal pins on M6 and M7          none                         Layout 03 G
================================= ============================ ===============

The GPU's nets in the open lanes can run beside the block's signal wires at
the minimum M6 and M7 spacing. No crosstalk analysis was made (section 9).

4 Supply
========

The block has one supply, VDD, and its ground VSS, and no power switch. It
is fed only through its M9 straps, which run over the whole height of the
block. The abstract gives each net's M9 straps and the M8 straps under them
as its supply pins, at their full length. The M8 straps were not used as
feeds in any analysis and need no connection. The routed DEF keeps the grid's
own pin shapes as well (rail and strap ends at the west and east edges on
M1, M2, M6 and M8), which the abstract leaves out. The supply pins are given
in the following table (source: layout 03 G).

===== ===== ============ ============================= ======= ==========
Net   Layer Width (um)   Centres (um)                  Count   Length
===== ===== ============ ============================= ======= ==========
VSS   M9    1.600        x = 5.4 + 10.8 k, k = 0..13   14      full height
VDD   M9    1.600        x = 10.8 + 10.8 k, k = 0..13  14      full height
VSS   M8    1.600        y = 5.4 + 10.8 k, k = 0..20   21      full width
VDD   M8    1.600        y = 10.8 + 10.8 k, k = 0..20  21      full width
===== ===== ============ ============================= ======= ==========

Under the M8 straps lie the M7, M6 and M5 straps and the M1 and M2 rails.
The macros join the grid through M5 straps over their M4 supply pins.

The power and current in the testbench's throughput workload (20.0 us at
943 ps, activity of the routed netlist) are given in the following table. The
rail current is the power over the typical supply of 0.7 V, and flows in VDD
and returns in VSS alike. The figure for 128 blocks is that current times
128.

=================================== =============== ===============
Item                                Value           Source
=================================== =============== ===============
Total power, TT, workload           74.6 mW         Sign-off 03 G
Of which in the ten macros          48.5 mW         Sign-off 03 G
Of which in the clock network       4.9 mW          Sign-off 03 G
Of which leakage                    1.6 mW          Sign-off 03 G
Current in each rail, 0.7 V         106.6 mA        Sign-off 03 G
Current in each rail, 128 blocks    13.6 A          Sign-off 03 G
Static drop, VDD                    1.82% (12.7 mV) Sign-off 03 G
Static drop, VSS                    2.01% (14.1 mV) Sign-off 03 G
Limit of each rail                  3%              Specification
=================================== =============== ===============

The macro power is 31.7 mW from the Liberty views' internal power and the
16.8 mW that the specification assumes (2.0 mW for each 256x64 and 64x256
macro, 1.2 mW for each 256x34 macro). Both rails are within their limit. The
worst VDD drop lies at the root buffer of the clk_core tree (x 54.3, y
54.3 um), and the worst VSS drop at the north-east ancestor-cache data macro
(x 147.7, y 201.7 um). The M7 straps at half the M6 pitch brought the VSS
drop from 4.05% at layout 03 E to 2.01% (run record 06, static drop over
the edge SRAMs).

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
like every input, with a BUFx4_ASAP7_75t_L. The insertion delay from the
clock pin to the registers (clock gates and macros left out) is given in the
following table, as the midpoint of the early and late arrivals with the
constraints' 5% derates. The figures come from the timing sessions of
Sign-off 03 G, and its clocks check gives the same means. The mean is the
figure that the port budgets of section 5.2 count from.

========= ====== ======== ======== ======== ======== ===============
Clock     Corner Minimum  Mean     Maximum  Spread   Source
========= ====== ======== ======== ======== ======== ===============
clk_core  SS     258.4 ps 270.3 ps 284.6 ps 26.2 ps  Sign-off 03 G
clk_core  TT     194.9 ps 204.5 ps 216.8 ps 21.8 ps  Sign-off 03 G
clk_core  FF     159.5 ps 167.9 ps 179.6 ps 20.1 ps  Sign-off 03 G
clk_reg   SS     78.6 ps  82.0 ps  84.8 ps  6.2 ps   Sign-off 03 G
clk_reg   TT     57.9 ps  61.2 ps  63.2 ps  5.3 ps   Sign-off 03 G
clk_reg   FF     45.8 ps  49.3 ps  51.4 ps  5.5 ps   Sign-off 03 G
========= ====== ======== ======== ======== ======== ===============

The project's skew report gives the same tree with late arrivals at SS:
282.3 to 312.5 ps at 13,978 registers, 30.2 ps of skew against the
specification's 80 ps, and 311.7 to 357.9 ps at the ten SRAM clock pins (Own
03 G). The propagated timing models state the insertion delay as clock tree
paths, the same in both modes, and the ideal models give it as zero. The
propagated models' figures for a rising clock at zero input slew, and the
clock pins' capacitance, which in both models includes the wire from the pin
to the first buffer, are given in the following table (source: Layout 03 G).

========= ====== ==================== ===========
Clock     Corner Clock tree path      Capacitance
========= ====== ==================== ===========
clk_core  SS     233.9 to 319.9 ps    9.05 fF
clk_core  TT     178.5 to 242.8 ps    9.24 fF
clk_core  FF     147.7 to 199.1 ps    9.51 fF
clk_reg   SS     59.6 to 68.9 ps      7.05 fF
clk_reg   TT     45.8 to 53.2 ps      7.23 fF
clk_reg   FF     37.4 to 44.7 ps      7.51 fF
========= ====== ==================== ===========

The registers behind the ports are given in the following table, as their
offset from the mean of all registers of their clock, in ps (source: Query
03 G). The query takes the flow's parasitics, which put the means 0.2 to
3.4 ps later than the sign-off's, so the offsets are taken against the
query's own means. The sign-off allows 5% of the period (47 ps for clk_core,
200 ps for clk_reg) at every corner, and Sign-off 03 G read 14.3 ps at most
over its 1,202 clk_core and 55 clk_reg port registers.

======================== ======== ========= ============== ============== ==============
Ports                    Clock    Registers SS             TT             FF
======================== ======== ========= ============== ============== ==============
Hit request              clk_core 547       -6.9 to +2.3   -6.8 to +1.0   -6.9 to +0.5
Micro-triangle output    clk_core 307       -7.6 to +8.5   -6.0 to +9.3   -4.6 to +9.6
L1                       clk_core 321       -6.0 to +13.5  -4.3 to +10.1  -3.4 to +8.1
Scan, chains 0 to 15     clk_core 32        -7.7 to +14.0  -4.9 to +12.4  -5.0 to +11.8
All of clk_core          clk_core 1,202     -7.7 to +14.0  -6.8 to +12.4  -6.9 to +11.8
Register port            clk_reg  54        -3.9 to +2.9   -3.4 to +2.2   -3.6 to +2.2
Scan, chain 16           clk_reg  2         +2.8           +1.6           +1.0
======================== ======== ========= ============== ============== ==============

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
constraints. In the SS session of Sign-off 03 G they are
``u_block_fetch.g_retry[3].entry_address[11]$_DFF_P_/CLK`` for clk_core and
``u_reg_cdc.reg_rdata[28]$_DFF_P_/CLK`` for clk_reg, and the TT and FF
sessions take registers of their own. The SDC views of layout 03 G name
``u_block_fetch.g_retry[43].entry_address[19]$_DFF_P_/CLK`` and
``u_reg_cdc.reg_rdata[28]$_DFF_P_/CLK``, which also lie within 2 ps of the
mean at SS (Query 03 G).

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
the following table for the functional mode, in ps (source: Sign-off 03 G).
A setup slack is time that the GPU could use beyond the budget. A hold slack
is, for an input, how far before the reference edge it may change, and for an
output, how much hold its receiver may need after that edge. The scan rows
cover the chains of both clocks.

========= ========= ============== ========= ========= =========
Interface Direction Check          SS        TT        FF
========= ========= ============== ========= ========= =========
Hit       in        setup          +227.7    +313.8    +355.5
Hit       in        hold           +57.0     +33.0     +18.5
Hit       out       setup          +279.0    +351.5    +393.4
Hit       out       hold           +172.3    +115.4    +82.6
Output    in        setup          +174.6    +273.2    +325.7
Output    in        hold           +39.6     +25.8     +17.7
Output    out       setup          +263.7    +347.6    +397.7
Output    out       hold           +100.0    +65.0     +45.5
L1        in        setup          +43.4     +145.2    +198.1
L1        in        hold           +58.2     +29.1     +12.6
L1        out       setup          +199.6    +273.3    +315.3
L1        out       hold           +130.2    +87.2     +62.7
Register  in        setup          +2,115.8  +2,186.8  +2,223.3
Register  in        hold           +30.9     +16.0     +10.3
Register  out       setup          +2,099.4  +2,186.5  +2,237.4
Register  out       hold           +146.6    +100.5    +72.5
Scan      in        setup          +227.5    +312.9    +358.3
Scan      in        hold           +64.9     +40.9     +22.2
Scan      out       setup          +176.4    +261.5    +311.4
Scan      out       hold           +193.0    +142.6    +102.4
========= ========= ============== ========= ========= =========

Skew of the GPU's clock against the block's mean arrival adds to the GPU's
side of each path. For setup, the GPU's path delay plus the lateness of its
clock must stay within the budget plus the setup margin. For hold at an
input, the earliness of the launching clock must stay within the GPU's
shortest path delay plus the hold margin, which at FF is 10.3 ps for the
register port and 12.6 ps for the L1 inputs. For hold at an output, the
lateness of the receiving clock plus the receiver's hold time must stay
within the output hold margin.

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
Own 03 G, the project's chain tracer on the final netlist). A chain with an
odd number of inversions gives the complement of its input at its output.

========================== ======== ========== ==========
Chains                     Clock    Flip-flops Polarity
========================== ======== ========== ==========
0, 2, 4, 5, 7, 8, 10, 12,  clk_core 873        inverted
13, 15
1, 3, 6, 9, 11, 14         clk_core 874        true
16                         clk_reg  59         inverted
========================== ======== ========== ==========

All 14,033 scan flip-flops are on a chain, and the chains of each clock
differ by at most one flip-flop in length. The project's scan flush
simulation shifted a pattern through all 17 chains of the routed netlist
(1,034 shifts) and found no mismatch (Own 03 G).

Shift mode is constrained by ``shift.sdc``. Both clocks run at 10 ns, still
as asynchronous clocks, with ``scan_en`` and ``test_mode`` set to 1 by case
analysis. The port budgets stay as in functional mode, so the scan pins
keep 420 ps (clk_core chains) and 1.6 ns (clk_reg chain) against the mean
clock arrival, and everything else of the 10 ns is margin. The crossings and
resets are bounded by one shift period. Hold is the same as in functional
mode because the clock tree is the same. The slacks are given in the
following table (source: Sign-off 03 G).

============== ============ ============ ============
Mode           SS           TT           FF
============== ============ ============ ============
Shift, setup   +8,099.4 ps  +8,186.5 ps  +8,223.3 ps
Shift, hold    +30.7 ps     +16.0 ps     +9.9 ps
============== ============ ============ ============

No capture mode is constrained. In both signed-off modes ``scan_en`` and
``test_mode`` are constants, so no sign-off path starts at them. The layout
flow times them as free inputs at 943 ps with the functional budgets. Its ECO
stage left one group of such paths short, from ``test_mode`` through the
reset bypass into the register port's clk_reg registers, which the crossing
bound of 943 ps limits (worst -6.4 ps at SS, Layout 03 G; path from Query 03
G). Neither signed-off mode has these paths, because ``test_mode`` is a
constant in both.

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
block, so the model can be tighter than the block. The SS propagated models
give clk_core a minimum period of 928.7 ps, and clk_reg one of 532.5 ps in
the functional mode and 425.9 ps in shift mode, and the SS ideal models
927.5 ps, 522.9 ps and 415.7 ps (Layout 03 G). The shift models differ from
the functional ones mainly in the reset arcs and the minimum periods.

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
                                    port's net (6.80 fF on
                                    clk_core, 4.80 fF on
                                    clk_reg)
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
lumped 9.05 fF and then a ramp of that slew, where flat timing sees the
driver load the 6.8 fF wire to the block's root buffer. With a BUFx4 on the
pin (about 33 ps of slew at SS), that puts the block's registers about 2 ps
later in the model than in flat timing, which gave at most 2.07 ps of
optimism on a setup arc and 1.66 ps on an early clock-to-output arc before
the margin (Own 03 G). The error grows with the slew at the pin, so a GPU
tree that drives the pin more weakly than a BUFx4 must repeat the comparison
of section 8.3 with its own driver.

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
in the following table for the models of release 1.0 and of this release
on layout 03 G (Own 03 G). A negative difference is pessimistic. Each row
covers 1,244 timed ports for setup and 1,242 for hold, and the shift mode
gave the same worst differences as the functional mode except at the resets.

=================== ===== ====================== ==================== ===================
Top's clocks        Check Release 1.0 model,     Release 1.0 model,   This release's
                          worst port             optimistic ports     model, worst port
=================== ===== ====================== ==================== ===================
Ideal               Setup +245.5 ps (resets),    659                  -0.82 ps
                          +75.3 ps (others)
Ideal               Hold  +33.5 ps               1,237                -0.79 ps
Propagated          Setup +249.0 ps (resets),    1,243                -0.93 ps
                          +27.6 ps (others)
Propagated          Hold  +17.6 ps               401                  -1.34 ps
=================== ===== ====================== ==================== ===================

Within these conditions, no model gives a port more slack than flat timing,
so the GPU can time setup and hold at its interfaces with the models. Two
traps of flat timing in OpenSTA 3.1 showed in these runs, and a GPU-level
flat run must avoid them as well. Read with ``read_spef -path`` alone, the
block's port nets keep no wire, because they cross the instance boundary
(1,269 drivers partly unannotated, 6.8 fF lost on clk_core), so the check
reads those nets once more at the top. A clock gate whose test enable is
held at 1 passes no rising edge, so in shift mode the gated registers lose
the rising edge of their clock. The check therefore holds the scan
flip-flops' SE pins at 1 in place of ``scan_en``, which leaves the clock
gates' timing unchanged.

8.4 Estimates
-------------

The kit's SRAM macros have one timing view only, at the typical corner
(nominal 0.7 V, 25 C). Every corner reads that view, and the constraints
derate the macros by 10% early and late, twice the 5% of the cells. Figures
that rest on the macros' views are estimates, as follows.

- Setup and hold of every path to or from a macro, at every corner. The
  worst slacks at a macro pin are +37.8 ps of setup at SS (a block-buffer
  address pin) and +11.9 ps of hold at FF (a request-context write data pin).
  The block's worst setup path (+24.7 ps at SS, interpolator) and worst hold
  path (+9.9 ps at FF, a scan link in the retry queue) touch no macro
  (Sign-off 03 G).
- The minimum-period checks at the macros' clock pins, and the model's
  minimum period, which includes the macro paths.
- The SRAM clock pin arrivals of section 5.1, which rest on the views' pin
  capacitance.
- The macros' power, hence the total power, the rail current and the static
  drop of section 4.

No port path passes through a macro (section 2.2), so the port budgets, the
port margins and the model's port arcs rest on the standard cells alone.

9 What was not checked
======================

The whole sign-off run of layout 03 G, the release run of commit 854d8bf
from a clean checkout, ended SIGNOFF PASS: 28 checks passed, and six had
nothing to judge (frozen, antenna, rebuilt, levels, faults, and record,
which wrote its figures). The project's own scripts passed on the same
layout. The following were not checked, or not on layout 03 G.

- Dynamic drop, electromigration limits, and the drop during scan shift,
  when every flip-flop toggles, were not analysed. The power figure covers
  the functional workload at TT only, from a zero-delay simulation, so
  glitch power is left out.
- No crosstalk analysis was made, so the coupling between the GPU's nets on
  the reserved tracks and the block's wires beside them is unknown.
- The views were not used in a GPU-level placement, route or timing run,
  since the GPU's design is not part of this project. In a top of the
  block's size around the abstract of layout 03 E, routing across the block
  by the router itself did not succeed: the global router found no room
  over the block, and the detailed router still had faults when it was
  stopped. Only straight wires drawn along one open M6 lane and one open M7
  lane were shown legal (run record 12, hand-off views). The abstract of
  layout 03 G was not placed in such a top.
- The timing models were compared with flat timing at every port, for
  setup at SS and hold at FF in both modes, with a BUFx4 on every input and
  clock pin and 6 fF on every output (section 8.3). The TT models, hold at
  SS, setup at FF, other drivers, slews and loads, and the models' minimum
  periods, pulse widths and clock tree paths were not compared. The
  flat reference is OpenSTA's, not the sign-off command's.
- No capture mode, at-speed test or test pattern generation was checked. The
  scan check is the flush simulation of section 7.
- The reset sequences were simulated with both clocks running and pulses of
  at least 12 clk_core or 5 clk_reg cycles only.
- The DRC deck of the kit ran on 74 of the die's 368 windows, and its 35,149
  markers in 15 rules that stock blocks break too were not judged. The kit
  has no antenna rules and no LVS deck, so LVS traced the metal to the
  cells' pins without extracting devices. The SRAM macros are black boxes in
  both.
- Continuous integration proves the placed netlist equal to the RTL in the
  functional mode, with unknown values of the RTL taken as either value
  (run record 07, equivalence of the placed netlist). The sign-off
  equivalence of layout 03 G proved the routed netlist against the
  synthesized one, and its comparison with the RTL rests on random
  simulation for 588 of 43,556 compare points. All of these compare with
  ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs out.
