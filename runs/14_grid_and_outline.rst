.. ============================================================================
.. 14_grid_and_outline.rst     Reserved tracks, power grid and outline, 1.1
.. ============================================================================

=====================================================================
Run 14: reserved tracks, power-grid bundles and the outline (1.1)
=====================================================================

Release 1.0 (layout 03 G) closed part of the GPU's reserved tracks and drew
shapes past the north and south die edges. This record gives the checks that
find both, the changes to the flow, and the layouts 03 H (``build/dev1``)
and 03 I (``build/dev2``) that followed. Layout 03 I is the release 1.1
layout: the release run's clean build gave a ``final.def`` byte-identical to
it.

1 Closed reserved tracks
========================

The conformance report's third rule counted block shapes on a reserved track
only. It now counts a reserved track as closed wherever a block shape on its
layer lies on it or nearer to a minimum-width wire on it than the technology
LEF allows: 32 nm beside a 32 nm shape, 72 nm beside any shape wider than
33 nm, end-of-line rules where they ask more (here they never do). The
results are given in the following table.

================================= ================================== ==============================
Layout                            Closed reserved tracks             Closed length
================================= ================================== ==============================
03 G (release 1.0)                M6 94 of 893, M7 120 of 595: FAIL  M6 14,229 um, M7 27,058 um
03 G, bad case ``near`` added     216: FAIL                          
03 H                              0 of 1,488: PASS                   0
03 I                              0 of 1,488: PASS                   0
================================= ================================== ==============================

Every closure on 03 G comes from a 0.160 um strap or its strap vias, 32 nm
from a GPU wire where 72 nm is needed. No signal wire, via or pin of the
block closes a track; about 30,000 M6 and 9,700 M7 signal shapes stand at
exactly 32 nm from a reserved track, the least the kit allows.

2 The M6 and M7 bundles
=======================

Each M6 and M7 strap is now three 32 nm wires on the three free tracks
between two reserved tracks (specification, power grid), drawn by the grid
stage after the generator has built the rails, the M5 straps and the M8/M9
mesh. The counts of layout 03 I are given in the following table.

====== ======================== ======= ========== ========== ==========
Net    Bundles (M6, M7)         Wires   V5 cuts    V6 cuts    V7 cuts
====== ======================== ======= ========== ========== ==========
VDD    45, 30                   225     5,904      6,075      26,460
VSS    44, 29                   219     5,820      5,742      25,578
====== ======================== ======= ========== ========== ==========

The first draft put V6 cuts on five of the nine crossings of every pair of
bundles. The drop analysis's connectivity check then found the middle wires
of every bundle cut off (45 M6 and 30 M7 shapes of VDD): the five-cut square
joins the outer wires to each other and the middle wires only to each other,
and V5 and V7 reach the outer wires only. The crossings now alternate
between the five-cut and the four-cut square, which joins each middle wire
to the outer ones, and both nets are in one piece.

The partial sign-off of layout 03 H (``--only
drc,routing,grid,ir,slack,electrical,clocks,macros,placement,lvs``, 6 cores)
passed every check it ran. Its deck run (74 windows) reported no V5, V6 or
V7 spacing marker; the 15 rules that stock blocks break too, which sign-off
does not judge, gave 35,516 markers, against 35,149 in the release 1.0
run. Release 1.0 also had 1,404 markers of the unjudged rule V6.M7.AUX.2 (a
V6 cut narrower than its M7 strap); with 32 nm wires there are none. The static drop is given in the following table.

============================ ============ ============ ==================================
Layout and analysis          VSS          VDD          Source
============================ ============ ============ ==================================
03 G (1.0), sign-off         2.01%        1.82%        Release 1.0 run (record 11)
03 G, own estimate           2.01%        not run      Drop analysis on the final DEF with
                                                       sign-off's powers and resistances
03 H, own estimate at place  1.52%        1.43%        The same, on the placed DEF
03 H, sign-off               1.78%        1.44%        Partial sign-off of 03 H
============================ ============ ============ ==================================

The own estimate repeats sign-off's drop analysis in OpenROAD: the DEF read
with the kit's LEFs, the layer and cut resistances and instance powers of
sign-off's scripts of the 1.0 run, and the M9 straps as sources. It gave
sign-off's figure on 03 G exactly and was used only to judge the grid before
routing. The worst VSS point of 03 H (12.5 mV) lies among the cells between
the tag macro ``u_tag_1`` and the cache-data macro ``g_data[2]`` at
(123.5, 197.9) um; the worst VDD points (10.1 mV) are the supply pins of the
east and west cache-data macros, as in 1.0.

3 Shapes past the outline
=========================

``scripts/check_outline.py`` reads the merged GDS and checks every polygon,
box and path, through the cell hierarchy, against the DEF's die area;
text labels and cell boxes are not shapes. On the release 1.0 GDS it failed
with 24,645 shapes on 17 layers, none past the east or west edge, and the
same excess at the north and south edges, given in the following table.

============================================================= ==============
Layers                                                        Past the edge
============================================================= ==============
GCut (10/0)                                                   22 nm
M3 (30/0)                                                     17 nm
V3, M4, V4, M5 (strap ends)                                   12 nm
V0, M1 and its pin layer, M2 and its pin layer, V1, V2, M9    9 nm
and its pin layer
LIG (16/0)                                                    8 nm
Gate (7/0)                                                    5 nm
============================================================= ==============

The well and implant layers lie inside the outline. The shapes come from the
cells of the first and last rows, the rails on the die edges with their via
stacks, and the ends of the M5 and M9 straps. With the core one row in from
the north and south edges (152.280 x 227.880 um in the unchanged die), no
shape of layouts 03 H and 03 I lies past the outline (38 layers checked,
about 10 s). The hand-off now stops on a miss.

4 Edge pins
===========

With the new core, the pin placer of the floorplan stage moved 656 of the
753 edge pins that it places (layout 03 H): every pin but the 546 hit pins,
which the floorplan places itself. The chip floorplan depends on them, so
``flow/pins.tcl``, generated by ``scripts/pin_table.py`` from the floorplan
DEF of release 1.0, now places them. Layout 03 I has every signal pin where
1.0 had it, on the same layer and with the same size; the macros did not
move.

5 ECO in rounds
===============

Layout 03 I's first ECO round left three hold misses into SRAM data pins at
FF: -1.2 ps at sign-off (``--only slack,electrical,clocks``), -7.7 ps in the
flow's own extraction. The repair works on estimated wires, and the drawn
wires fell short. The ECO stage now repeats on the extracted parasitics; the
second round took those endpoints, with 4,031 nets touched, and sign-off
timing then read setup +38.6 ps at SS and hold +9.2 ps at FF in the
functional mode.
