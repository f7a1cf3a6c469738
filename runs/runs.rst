.. ============================================================================
.. runs.rst     Table of layout runs
.. ============================================================================

===========
Layout runs
===========

Each run that reached placement or further is listed below, with the figures
that its own stage logs printed at SS: setup WNS and TNS, hold WNS, global
route overflow, detailed-route faults and placed standard-cell area. The
records named in the last column give the cause and fix.

The runs are listed in the following table. Blank cells were not read from
the logs of that run.

===== ============================== ====== ========= ========= ========= ========= ===== =========== ===============
Run   Change                         Stage  WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC   Area (um2)  Record
===== ============================== ====== ========= ========= ========= ========= ===== =========== ===============
02 A  RTL of 17:45, balanced         place  -273      -201                                18,217      02
      synthesis
02 B  Synthesis for speed            place  -137      -80.4                                           02
02 C  B with setup repair after      place  -46.5     -0.80                               20,377      02
      placement
02 D  RTL with lookup, extract and   place  +30.1     0                                   20,617      02
      step fixes
03 A  Scratch build, RTL of 18:17,   route            0                   535       131               03
      rows on the edges
03 B  Committed RTL, rows 5.4 um in, route                                65        30                03
      hit pins on M4
03 C  B with edge pins off the M5    GDS    +26.4     0         +10.3     35        0     21,893      03, 05
      straps
03 D  C with port buffers, wider M5  GDS    +13.7     0         +7.1      58        0     21,873      05
      straps, denser mesh
03 E  D with the scan stitch fix     GDS    +30.2     0         +3.3      51        0     22,060      05
03 F  E with M7 straps at half the   GDS    +12.9     0         +11.1     50        0     22,000      06
      M6 pitch
03 G  F with the west pins ending on GDS    -6.4      -0.07     +10.2     59        0     21,944      11, 12
      the die edge
03 H  G with M6/M7 bundles, core one GDS    +18.7     0         +10.7     61        0     21,930      14
      row in from the north and
      south edges (build/dev1)
03 I  H with the 1.0 edge pins read  GDS    -2.2      0         +10.3     69        0     21,996      14
      back, ECO in rounds
      (build/dev2)
E1 A  03 I with functional ECO 1,    GDS    -50.7               +7.4                0     21,998      16
      nets reused on patterns
E1    03 I with functional ECO 1,    GDS    -35.9               +9.0                0     21,998      16
      every reused net proved
13 A  1.2 RTL with SRAM clock        CTS                                                              17
      gates; gates joined on the
      first near clock net
13 B  A with the pre-tree latencies  CTS                                                              17
      cleared, joins by predicted
      miss
13 C  B with branch buffers of the   GDS    +27.1               +7.7                0                 17
      gates' own
13 D  C with a tree target of 30 ps, GDS                                                              17
      each join timed
13 E  D with an offset of +10 ps and GDS    +14.6                                   0                 17
      three gate cells
13 F  E with the port nets and       GDS    +25.2     0         +3.7                0                 17
      buffers kept
13 G  F with hold repaired on the    GDS    +25.2     0         +10.4               0                 17
      routed parasitics to 8 ps
13 H  G with each clock's root       GDS    +17.4     0         +10.8               0                 17
      buffer beside its pin
13 I  H with slew and capacitance    GDS    +17.4     0         +10.8               0                 17
      repaired in the ECO stage
13 J  I with synthesis at high       GDS    +25.7     0         +11.7               0                 18
      effort
14 A  13 J with 123 spare groups     GDS    +41.5     0         +11.7     60        0     20,959      19
      fixed before global placement
E2    14 A with metal-only ECO 2 on  GDS    -143.3    -0.16     +11.7               0                 19
      19 spares, wiring in rounds
20 A  Two lanes, first synthesis,    place  +30.4     0                                               20
      outline 176.580 x 264.870
      um, every cell free
20 B  A with each lane's block copy  GDS    +4.6      0         +10.1     55        0                 20
      in a 36 x 30 um box
20 C  D1 RTL (b3817f4), boxes as B   GDS    -77.8     -38.0     +9.3      49        0                 20
20 D  Fill-beat RTL (not             GDS    -35.8               +10.4     42        0                 20
      committed), boxes 36 x 18 um
20 E  Frozen RTL (13e42a4), outline  GDS    -47.9     -3.26     +11.1     49        0     22,857      20
      177.714 x 266.490 um
      (f63bf5a)
21 A  Standard orders, reset scrub,  GDS    +12.2     0         +10.0     58        0     22,832      21
      clock rule on clk_reg, slew
      margin (eece1ea)
===== ============================== ====== ========= ========= ========= ========= ===== =========== ===============

Overflow is the global router's count of tracks over capacity; DRC is the
detailed router's fault count at the end of the route stage (runs 03 C to 03 E
after their ECO stage). Area is the placed standard-cell area that OpenROAD reports.
The setup and hold figures of runs 03 C to 03 E are the ECO stage's, the worst over the SS
and FF corners loaded together, with the route's parasitics.

The worst setup figure of run 03 G (-6.4 ps) is a path from the ``test_mode``
port to a register of the register crossing, under the crossing's 943 ps
bound. The flow leaves ``test_mode`` free so that shift paths are repaired
too; both sign-off modes hold it constant, so the path does not exist there.
The worst clk_core path of run 03 G has +14.3 ps at the ECO stage. The
same holds for the -2.2 ps of run 03 I (``test_mode`` to
``u_reg_cdc.held_addr[2]``); its sign-off timing, run alone (``--only
slack,electrical,clocks``), gave setup +38.6 ps at SS and hold +9.2 ps at FF.
Runs 03 H and 03 I are the ECO stage's figures after the last round.
Run 03 I is the layout of release 1.1. The clean builds of the release
runs (record 15) gave the same routed DEF and netlist, byte for byte, at
four and at eight threads.

Runs 13 A to 13 J are the builds of release 1.3 (records 17 and 18); their
figures are the final report's in the flow's view (both corners loaded, test
controls free), and 13 A and 13 B went no further than the tree stage, whose
log gave each SRAM pin's offset from the register mean. Run 13 J is the layout
of release 1.3; it differs from 13 I in its synthesis alone (record 18).

Run 14 A is the layout of release 1.4, and run E2 that of release 1.5
(record 19); their figures are the final report's in the flow's view, and
the area of 14 A is the placed cell area at placement. The setup figure of
E2 is a path from ``test_mode`` through the register port's capture enable
to the new ``held_wdata[3]`` flip-flop, under the crossing's 943 ps bound,
which neither sign-off mode has; its clk_core paths have +13.8 ps in that
view, and sign-off gave setup +50.2 ps.

Runs 20 A to 20 E are the two-lane derivative (record 20). Run 20 A's
figures are the placement stage's, and those of 20 B to 20 E the ECO
stage's in the flow's view (both corners loaded, test controls free); the
area of 20 E is the sign-off's placed cell area. The setup
figures of 20 C to 20 E are paths from ``test_mode`` into the register
port's ``held_addr`` under the crossing's 943 ps bound, which neither
sign-off mode has; their worst clk_core paths in that view are -65.1 ps
(20 C), -11.6 ps (20 D) and -11.5 ps (20 E). In sign-off (``--only
slack,electrical``) 20 B gave setup +18.6 ps and 20 C -54.8 ps; the whole
sign-off run of 20 E is in record 20. Run 20 D was made on the RTL of the
working tree between commits b3817f4 and 13e42a4, and its whole sign-off
run was stopped after 24 minutes, when run 20 E was ready.

Run 21 A's figures are the ECO stage's in the flow's view; its setup figure
is a ``held_addr`` path under the crossing's bound, and its worst clk_core
path reads +14.0 ps. Its area is the sign-off's placed cell area. Built
again from the committed files on a new machine, it gave the same 16
sign-off figures, and its whole sign-off run on the files of commit
9afaca6 gave SIGNOFF PASS (record 21).

Runs E1 A and E1 are the ECO stage's figures after its last routing round,
in the flow's view (both corners loaded, test controls free); their setup
figures are paths from ``test_mode`` through the reset bypass, which
neither sign-off mode has. Run E1 A failed the sign-off equivalence check
(record 16). Run E1 is the layout of release 1.2; a clean build gave the
same routed DEF, byte for byte, at eight threads.
