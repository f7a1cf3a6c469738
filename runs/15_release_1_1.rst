.. ============================================================================
.. 15_release_1_1.rst     Router test on the abstract, models, release 1.1
.. ============================================================================

====================================================================
Run 15: the abstract under the router, the models, and release 1.1
====================================================================

This record gives the router test on the hand-off abstract, with the faults
of the release 1.0 abstract that it found and their fixes, the timing
models of layout 03 I against flat timing, and the release runs of release
1.1. Every run here was made on one machine of 15 cores, with the thread
counts given.

1 Router test on the abstract
=============================

1.1 The test
------------

``scripts/abstract_route_test.tcl`` (``make abstract-route``) reads the
kit's technology LEF and the abstract into OpenROAD, builds a top whose die
reaches 0.768 um beyond the block on each side, and places the abstract at
an origin that puts both its reserved tracks and its signal pins on the
top's track grid. It then makes 64 GPU nets on M6 and 64 on M7, each from a
pin on one die edge to a pin on the opposite edge, lined up with a reserved
track of the block (spread evenly from the first to the last reserved
track, closed or not), and 32 nets from top pins to the block's own signal
pins, eight on each edge. The stock global and detailed routers route them,
the block read as a COVER in global routing and as a BLOCK in detailed
routing. The test passes only with every net joined, every GPU net straight
across the block on one reserved track (its wires along the track reach
from one block edge to the other, and it has no other shape over the
block), no GPU shape over the block off a reserved track, and no marker in
the detailed router's report or in its design-rule check
(``drt::check_drc``).

1.2 Results
-----------

The 1.0 abstract was written by ``make handoff`` at commit b85c085 (the
release 1.0 flow) in a clean checkout, at eight threads; it gave the 799
open M6 and 475 open M7 reserved tracks of record 11. The 1.1 abstract is
that of layout 03 I. Each run took four or three threads; the results are
given in the following table. The row of the 1.0 abstract without pin nets
comes from the test as changed after the release run (section 3); the other
rows came before that change, which leaves their verdicts as they are (they
stop before any wire is read, or have no via over the block). The release
run's own test of the 1.1 abstract passed in 144 s at eight threads.

=================== ============ ================================================== ========
Abstract            Global       Result                                             Time
                    routing
                    reads
=================== ============ ================================================== ========
1.0                 BLOCK        FAIL: global routing ends with congestion           95 s
                                 (GRT-0116); M6 resources 16,067
1.0                 COVER        FAIL: no access point for ``clk_core``              3 s
                                 (DRT-0073)
1.0, without the    COVER        FAIL: 35 of 128 GPU nets straight across (21 of     1,671 s
pin nets                         them on another reserved track than their
                                 pins'), the other 93 change track over the
                                 block or pass beside it; 0 router faults, 0
                                 check faults; 41,264 markers in the first
                                 detailed-routing pass (three threads)
1.1                 BLOCK        FAIL: global routing ends with congestion           93 s
                                 (GRT-0116); M6 resources 16,067
1.1                 COVER        PASS: 128 of 128 GPU nets straight across, all on   217 s
                                 the reserved track of their pins, 32 of 32 pin
                                 nets joined, 0 router faults, 0 check faults, 0
                                 shapes off track; M6 resources 257,001
1.1, MX, MY, R180   COVER        FAIL: no origin puts both the reserved tracks and   1 s
                                 the signal pins on the top's grid
1.1 with the pin    COVER        FAIL as it must (``make abstract-route-bad``, 8    1 s
layers at drawn                  GPU nets, 8 pin nets): no access point for
width (bad case)                 ``hit_data[543]``
=================== ============ ================================================== ========

1.3 Causes
----------

The causes were found with the same script and a synthetic block of
20.48 um square (all of M1 to M5 obstructed, M6 and M7 as given below), by
reading the global router's resource table (``global_route -verbose``) and
the detailed router's wires.

- Global routing of a BLOCK. With M1 to M5 obstructed and nothing on M6,
  the synthetic block left 7,004 M6 resources as a BLOCK and 13,376 as a
  COVER: the router takes capacity off the layer above a blocked layer. One
  M6 obstruction 2 nm wide cost about 3.2 tracks as a BLOCK (108
  resources) and one as a COVER (36): it widens a BLOCK's obstructions by
  the layer's widest spacing, 0.072 um, on each side. Both leave the
  reserved tracks of a BLOCK no capacity, and the abstract cannot change
  that. With M6 and M7 obstructed around open lanes, the synthetic block
  stopped the global router with a heap underflow (GRT-0183) as a BLOCK.
- No access to the pins. The M4 and M5 obstructions of the 1.0 abstract
  leave a notch 0.024 um wider than each pin on every side, the minimum
  spacing, but are drawn far wider than 0.024 um, so the router asks the
  0.072 um of wide metal in the notch and finds no access point. With one
  pin net on each edge the test stopped at ``hit_valid`` in the same way.
  With ``DESIGNRULEWIDTH 0.024`` on M4 and M5, all 32 pin nets were joined.
- Wandering in detailed routing. The 1.0 abstract obstructs the space
  between two reserved tracks with one rectangle 0.160 um wide. In an
  earlier form of the test (block at 1.024 um, no pin nets, 128 GPU nets,
  four threads), the detailed router found 41,056 markers in its first pass
  on the 1.0 abstract and took 1,358 s to reach none; the same kind of
  abstract with every track open (layout 03 I) gave 39,444 markers and
  1,746 s. The GPU net of the closed M6 track 241 crossed the block on
  tracks 243 and 244, joined through V6 over the block. On the synthetic
  block with 16 nets on each layer, obstructions 0.032 um wide on the own
  tracks gave all 32 nets straight routes and 0 markers in 4 s, and one
  wide rectangle between two reserved tracks gave 27 of the 32 a jog to a
  neighbouring track.
- Global routing cells. Drawn 0.032 um wide, the own-track wires of the
  1.1 abstract cross the global router's cell edges (0.570 um apart) at
  about every other track, and the router then takes a track off both
  cells: 86 of 128 GPU nets left the cell row of their pins in the global
  routes (earlier form of the test), and in the detailed routes 15 went
  around the block through the top's margin. Drawn as lines 2 nm wide,
  none left its row.
- Orientations. The M6 and M7 reserved tracks repeat every 0.256 um and
  the M4 and M5 pins every 0.048 um. For the block's outline of 152.280 x
  228.420 um, mirroring in x asks X = 0.072 (mod 0.256) for the M7 tracks
  and X = 0 (mod 0.048) for the M5 pins, and mirroring in y asks Y = 0.220
  (mod 0.256) and Y = 0.036 (mod 0.048); neither pair has a solution. An
  off-grid pin has no access point (DRT-0073 with the block at 1.024 um).

The abstract of release 1.1 answers each (``flow/views.tcl``): lines 2 nm
wide on the own tracks with ``DESIGNRULEWIDTH 0.032``, V6 obstructed over
the whole block, ``DESIGNRULEWIDTH 0.024`` on M4 and M5 with a check that no
wide M4/M5 shape of the block lies within its spacing of the notches, and
the 4 nm below the north edge obstructed, which an earlier form left open
so that one GPU wire on the next M6 track overlapped the outline by 4 nm.
The global routing setting and the placement rule stand in
the integration notes, sections 3.3 and 3.4.

2 Timing models of layout 03 I
==============================

``make model-check`` on layout 03 I, in the release run of section 3
(eight threads, about 9 minutes; a run at three threads gave the same
tables), compared the SS models for setup and the FF models for hold, in both modes
and both clock kinds, with flat timing of the routed netlist and its SPEF.
No port read more slack in a model than in flat timing. The worst
difference over the ports, model slack less flat slack, is given in the
following table.

=========== ====== ======= =============== ================== =============
Clocks      Check  Corner  Worst port,     Worst port, resets Ports timed
                           others
=========== ====== ======= =============== ================== =============
Ideal       setup  SS      -0.83 ps        -0.87 ps (shift)   1,244
Propagated  setup  SS      -2.42 ps        -7.69 ps (shift)   1,244
Ideal       hold   FF      -0.70 ps        untimed            1,242
Propagated  hold   FF      -2.73 ps        untimed            1,242
=========== ====== ======= =============== ================== =============

The functional and shift modes gave the same figures apart from the
resets, which read -4.84 ps (ideal) and -11.92 ps (propagated) in the
functional mode. The lines of the check for the propagated models in the
functional mode are quoted below.

.. code-block:: text

   model vs flat: temuco_dmm_ss_func_propagated.lib read with propagated clocks, func mode, setup at SS
     ports                  check  tightest flat path       model      flat     diff   worst port                 diff  timed
     hit request in         setup  hit_valid              +235.24   +237.79    -2.55   hit_data[506]             -2.43    545
     hit request out        setup  hit_ready              +264.81   +268.02    -3.21   hit_ready                 -3.21      1
     output in              setup  tri_ready              +164.25   +166.84    -2.59   tri_ready                 -2.59      1
     output out             setup  tri_data[0]            +252.45   +256.19    -3.74   tri_data[78]              -3.01    305
     L1 request in          setup  l1_req_ready            +64.70    +67.64    -2.94   l1_req_ready              -2.94      1
     L1 request out         setup  l1_req_valid           +175.48   +178.62    -3.14   l1_req_data[3]            -3.06     44
     L1 response in         setup  l1_rsp_valid            +61.95    +64.60    -2.64   l1_rsp_data[207]          -2.64    257
     L1 response out        setup  l1_rsp_ready           +220.31   +223.40    -3.08   l1_rsp_ready              -3.08      1
     register port in       setup  reg_req               +2183.47  +2186.61    -3.14   reg_wdata[1]              -2.66     20
     register port out      setup  reg_ack               +2072.10  +2075.13    -3.03   reg_rdata[5]              -2.96     33
     scan in                setup  scan_in[6]             +202.53   +205.16    -2.63   scan_in[2]                -2.42     17
     scan out               setup  scan_out[3]            +157.65   +161.28    -3.63   scan_out[11]              -3.07     17
     resets in              setup  rst_reg_n              +658.32   +670.24   -11.92   rst_reg_n                -11.92      2
     test controls in       setup  constant in the mode                                                                     0
   model vs flat: temuco_dmm_ff_func_propagated.lib read with propagated clocks, func mode, hold at FF
     ports                  check  tightest flat path       model      flat     diff   worst port                 diff  timed
     hit request in         hold   hit_data[25]             +9.18    +12.21    -3.04   hit_data[480]             -2.95    545
     hit request out        hold   hit_ready               +86.99    +90.04    -3.05   hit_ready                 -3.05      1
     output in              hold   tri_ready               +14.09    +17.02    -2.94   tri_ready                 -2.94      1
     output out             hold   tri_data[119]           +42.93    +45.83    -2.90   tri_data[181]             -2.88    305
     L1 request in          hold   l1_req_ready            +17.78    +20.53    -2.75   l1_req_ready              -2.75      1
     L1 request out         hold   l1_req_data[1]          +60.69    +63.61    -2.92   l1_req_data[22]           -2.81     44
     L1 response in         hold   l1_rsp_data[127]         +9.18    +12.24    -3.06   l1_rsp_data[169]          -2.86    257
     L1 response out        hold   l1_rsp_ready            +72.50    +75.34    -2.85   l1_rsp_ready              -2.85      1
     register port in       hold   reg_addr[0]              +8.59    +11.64    -3.05   reg_wdata[1]              -2.99     20
     register port out      hold   reg_rdata[17]           +70.58    +73.37    -2.79   reg_rdata[4]              -2.73     33
     scan in                hold   scan_in[15]             +13.59    +16.63    -3.04   scan_in[16]               -2.95     17
     scan out               hold   scan_out[11]           +110.50   +113.66    -3.17   scan_out[8]               -2.87     17
     resets in              hold   untimed in both                                                                          0
     test controls in       hold   constant in the mode                                                                     0
   model vs flat: PASS, 8 models, no port with more slack than the netlist

3 Release runs
==============

Three whole sign-off runs were made of layout 03 I, each with six jobs
(``SIGNOFF_JOBS=6``) and eight layout threads, as given in the following
table. The sign-off command refuses ``--release`` and ``--record`` in one
run ("CI and releases compare figures with the record; write it in a run of
your own"), so the record was written by a run of its own between the two
release runs.

=== ================== =============================== ======================================
Run Commit             Command                         Result
=== ================== =============================== ======================================
1   d0d3c9b, clean     ``make signoff RELEASE=1``      SIGNOFF PASS, 29 passed; record 17 of
    checkout, empty                                    17 against release 1.0's figures; own
    build folder                                       scripts 8 passed, 0 failed
2   the same build     ``make signoff-run RECORD=1``   SIGNOFF PASS, 28 passed; record wrote
                                                       15 figures to ``runs/signoff.csv``,
                                                       committed as 0dec2fb
3   0dec2fb, clean     ``make signoff RELEASE=1``      SIGNOFF PASS, 29 passed; record 17 of
    checkout, empty                                    17 against release 1.1's figures; own
    build folder                                       scripts 10 passed, 0 failed
=== ================== =============================== ======================================

Run 3 is the release run of release 1.1. Its build gave a routed DEF and
netlist identical to those of run 1 and of a build at four threads (MD5
224e88fb of ``final.def``), and its hand-off abstract is the one of section
1 (MD5 692e7deb of ``temuco_dmm.lef``). Its sign-off lines are quoted below,
without the notes on surviving mutants, which record 10 lists.

.. code-block:: text

   signoff 1.6d: temuco_dmm (block, asap7); logs in /var/cache/temuco-rel11/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
           note: the design has 86939 of the 176000 cells planned
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 73 s
           note: constant outputs that are listed: 21
           note: unread inputs that are listed: 30
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 243 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  bench        15 of 15 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 340 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram7_64x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  crossings    9 of 9 items passed, 411 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 511 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 515 s
           note: paths that touch fakeram7_256x34, fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 515 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 1025 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       15 of 15 items passed, 1033 s
   PASS  power        4 of 4 items passed, 1066 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x34, fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 1245 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 590 of 43556 compare points rest on 20000 random cycles (g_lane[0].u_decode_lane.address_offsets[13], g_lane[0].u_decode_lane.address_offsets[14], g_lane[0].u_decode_lane.address_offsets[15] and 587 more)
   PASS  gatesim      22 of 22 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1435 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1567 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram7_64x256, fakeram_256x64
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
           note: 33997 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1802 s
   PASS  exceptions   3 of 3 items passed, 1846 s
   PASS  constrained  19 of 19 items passed, 1846 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  clocks       16 of 16 items passed, 1846 s
   PASS  sdc          21 of 21 items passed, 1848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_triangle=4.94 bench_parent_hit_latency_cycles=18 synth_cells=88177 die_area_um2=34784 core_area_um2=34702 cell_area_um2=14413 wire_length_um=6.3471e+05 power_mw=74.787 period_ns=0.943 setup_slack_ns=0.038574 hold_slack_ns=0.00915 timed_endpoints=59540 exceptions=16 excepted_endpoints=3650 max_delays_ns=10.943
   SIGNOFF PASS temuco_dmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts of run 3 printed these verdicts.

.. code-block:: text

   === check-conformance
   conformance: PASS, trunk wire off M5/M6 0 um, unpadded cells 0, closed reserved tracks 0, leaf wire off M2/M3/M4 0 um
   === check-utilization
   utilization: 88177 cells 12061.7 um2, 10 macros 7421.4 um2, core 34701.6 um2
   utilization: PASS, 56.14% (target 56.0% within 0.5 points)
   === check-skew
   clock skew: PASS, 68.1 ps at most 80 ps, insertion delay 273.8 ps mean
   === check-vt
   vt mix: PASS, SLVT 24.2% (limit 32.0%)
   === check-outline
   outline: PASS, 38 layers, no shape past the outline (4 s)
   === scan-flush
   scan chains: PASS, 17 chains, 14033 of 14033 scan flip-flops
   scan flush: 385495 fill and tap cells left out of the simulated copy
   scan flush: PASS, 17 chains, 1034 shifts, compile 14 s, total 95 s
   === reset-x
   reset x: PASS, control outputs known from 4 clk_reg cycles into the reset to 400 clk_core cycles after it
   === abstract-route
   conformance: PASS, trunk wire off M5/M6 0 um, unpadded cells 0, closed reserved tracks 0, leaf wire off M2/M3/M4 0 um
   outline: PASS, 38 layers, no shape past the outline (4 s)
   manifest: 24 files, 956.9 MB in build/temuco_dmm/handoff/MANIFEST.tsv
   abstract route: 128 GPU nets across the block, 32 nets to the block's pins
   abstract route: PASS R0, 128 of 128 GPU nets straight across (0 on another reserved track than their pins'), 32 of 32 pin nets joined, 0 router faults, 0 check faults, 0 shapes off track, 144 s
   === model-check
   model vs flat: PASS, 8 models, no port with more slack than the netlist
   signoff: 10 passed, 0 failed

The hand-off (``make handoff``, 175 s) was built inside the abstract-route
step, which depends on it; its conformance, outline and manifest lines
stand there.

What both print is compared with the README in the following table.

=========================================== ========================================= ======
README                                      Printed by run 3                          Agrees
=========================================== ========================================= ======
SIGNOFF PASS with the release bars          ``SIGNOFF PASS temuco_dmm: 29 passed``,    yes
                                            run with ``--release``
Setup +38.6 ps (SS, interpolator), hold     ``setup_slack_ns=0.038574``,              yes
+9.2 ps (FF)                                ``hold_slack_ns=0.00915``
Static drop VSS 1.53%, VDD 1.44%            ir 2 of 2 passed; the run's report:       yes
                                            VSS 1.5254%, VDD 1.4356%
Power 74.8 mW                               ``power_mw=74.787``                       yes
88,177 cells synthesized, 103,816 placed    ``synth_cells=88177``; placed 103,816     yes
                                            (placement figures)
Utilization 56.14%, SLVT 24.2%, skew 68.1   the own scripts' verdicts above           yes
ps, 0 closed reserved tracks, outline
inside
Router test: 128 of 128 GPU nets, 32 of 32  ``abstract route: PASS R0, 128 of 128``   yes
pin nets, no fault                          ``... 32 of 32 pin nets joined``
Models: no optimistic port                  ``model vs flat: PASS``                   yes   
Hand-off of 24 views                        ``manifest: 24 files, 956.9 MB``          yes
=========================================== ========================================= ======

After run 3 the router test was changed to leave via cuts out of its
shapes, which had counted the cut of each V6 via over the block as a shape
off a reserved track. On the 1.1 abstract, where V6 is obstructed, it gives
the same result (PASS, 288 s at three threads); the 1.0 row of section 1.2
without pin nets comes from the changed test.
