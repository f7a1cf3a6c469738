.. ============================================================================
.. 16_eco1.rst     Functional ECO 1 on the routed 1.1 database
.. ============================================================================

=========================================================
Run 16: functional ECO 1 (probe_disable) on layout 03 I
=========================================================

This record gives the ECO that adds ``CONTROL.probe_disable`` and ID version
2 to the routed database of release 1.1 (layout 03 I), its three attempts,
the sign-off figures before and after it, and the further draws of the DRC
windows. The ECO's layout is called layout E1 below. Every run here was made
on one machine of 15 cores, with the thread counts given.

1 The patch
===========

``eco/probe_disable.patch`` changes a copy of the 1.1 sources (RTL, bench,
model, vectors, interface description and specification); ``make eco1``
applies it in ``build/temuco_dmm_eco1/src`` and synthesizes the copy with
the unchanged script (85,926 cells against 88,187 for 1.1, since the
synthesis run is global and not the same). ``scripts/eco_patch.py`` then
compares the routed 1.1 netlist with the new one. It simulates both on the
same random patterns (64 blocks of 64, every bus at one density a block,
``scan_en`` and ``test_mode`` at 0) and compares each register's next state,
each clock gate's enable and each output. The result is given in the
following table.

=================================== ========= =================================
Register                            Finding   Cause in the RTL change
=================================== ========= =================================
``u_ancestor_cache.compare_read``   changed   D is ``probe_read & ~probe_disable``
``u_regs.access_rdata[2]``          changed   CONTROL bit 2 read back
``u_regs.access_rdata[8]``,         changed   ID version 1 to 2
``u_regs.access_rdata[9]``
``u_regs.probe_disable``            new       CONTROL bit 2
``u_reg_cdc.held_wdata[2]``,        new       write-data bit 2, which 1.1 did
``u_reg_cdc.access_wdata[2]``                 not keep since nothing read it
=================================== ========= =================================

No other register, gate enable or output differs, and the script stops
unless the set equals the seven listed in the Makefile. The fan-in cone of
each changed or new register is copied from the new netlist back to
register outputs, ports and macro outputs. A net of the routed database
stands in for a net of the cone where both agree on the patterns, have the
same sources (20 at most) and agree on every assignment of them, with
``scan_en`` and ``test_mode`` free; 28 nets were reused so, and 29 gates
were copied. The old cones of the four changed registers left 13 gates
without loads, which are removed. The new flip-flops are SDFHx1, the scan
twin of the synthesized DFFHQNx1.

2 The layout stage
==================

``flow/eco1.tcl`` reads ``build/temuco_dmm/final.odb``, removes the fill,
applies the patch and places each new cell at the middle of the placed
cells on its nets. Every cell of the routed database is locked around the
detailed placement, which applies the padding rule, and its status is
restored after it; the stage stops if any of them moved. The new
flip-flops and their chains are given in the following table (layout E1,
``build/temuco_dmm_eco1/eco1.log``).

============================== ========= ======================== ===== ============
Flip-flop                      Place     Leaf clock net (nearest  Chain Length
                               (um)      sink)                          after
============================== ========= ======================== ===== ============
``u_regs.probe_disable``       25.3,     ``clknet_leaf_86_clk_    5     874 (was 873)
                               78.0      core`` (8.2 um)
``u_reg_cdc.access_wdata[2]``  23.2,     ``clknet_leaf_78_clk_    4     874 (was 873)
                               64.5      core`` (2.0 um)
``u_reg_cdc.held_wdata[2]``    23.0,     ``clknet_leaf_2_clk_     16    60 (was 59)
                               3.0       reg`` (8.0 um)
============================== ========= ======================== ===== ============

Each goes on a shortest chain of its clock that has no new flip-flop yet,
between the two neighbours that lie nearest, and takes that chain's scan
enable net from the nearest scan flip-flop. The nets whose pins changed (94)
lose their wires, and the global and detailed routers route them again with
the clock layers of the flow. The first routing round gave, in the flow's
view (both corners loaded, test controls free), setup -35.8 ps and hold
-11.3 ps. The hold misses were the new ones: ``reg_wdata[2]`` reaches
``held_wdata[2]`` with no input buffer, and the new scan links have none
of the delay that 1.1's repair gave their neighbours. Hold repair then ran
with every other cell and every net that the ECO did not change held
(dont-touch), and added six buffers; the second round gave hold +9.0 ps and
setup -35.9 ps. The setup figure is a path from ``test_mode`` through the
reset bypass to ``u_regs.probe_disable``, which neither sign-off mode has,
since both hold ``test_mode`` constant (record 15 has the same kind of path
at -2.2 ps on layout 03 I). The router left 0 faults in both rounds.

After fill, ``scripts/compare_wiring.py`` compares the DEF with layout 03
I's: the supply nets and all 1,374 clock nets that no new flip-flop joined
kept their wiring exactly, and 90 signal nets were rerouted, 62 of them
nets that the ECO changed and 28 neighbours that the detailed router moved.
The stage took one to four minutes at eight threads, with other runs sharing
the machine. A clean build of layout
03 I and the ECO (``make eco1`` in a fresh checkout, eight threads) gave
layout 03 I's routed DEF byte for byte, and the same ECO DEF.

3 Attempts
==========

The ECO reached its final form in three attempts, listed in the following
table.

======= ============================================ ====================================================
Attempt Patch                                        Result
======= ============================================ ====================================================
1       Every source bit at one density in a block   Only ``compare_read`` and the three new registers
        of patterns                                  found: the address decodes of ``ID`` and
                                                     ``CONTROL`` (16 bits equal to a constant) were
                                                     never met, so read data bits 2, 8 and 9 were
                                                     missed. Found before any layout; fixed by giving
                                                     each bus one density a block
2       Nets reused where the patterns agree (27     Layout E1 A: sign-off equiv failed, "2 of 14044
        nets, 23 gates copied)                       registers' next states differ from the synthesised
                                                     netlist: u_regs.access_rdata[2],
                                                     u_regs.probe_disable"; a reused net agreed on the
                                                     4,096 patterns but not in function
3       Nets reused only where proved (28 nets, 29   Layout E1: sign-off equiv passed, 14,044 of 14,044
        gates copied)                                registers proved
======= ============================================ ====================================================

4 Sign-off before and after
===========================

Layout 03 I's figures are those of the release 1.1 run (record 15); layout
E1's are from the whole sign-off run of the ECO configuration
(``signoff/temuco_dmm_eco1.toml``, six cores). They are given in the
following table.

=============================== ============== ============== =========================
Figure                          03 I (1.1)     E1 (ECO 1)     Note
=============================== ============== ============== =========================
Setup, SS                       +38.6 ps       +38.6 ps       the same interpolator path
Hold, FF                        +9.2 ps        +8.6 ps        ``reg_wdata[1]`` to
                                                              ``held_wdata[1]``, on the
                                                              leaf that ``held_wdata[2]``
                                                              joined
Hold, SS                                       +26.1 ps
clk_core mean insertion, SS     250.2 ps       250.2 ps       sign-off clocks check
clk_reg mean insertion, SS      94.6 ps        95.4 ps
Port registers off the mean     28.9 ps        29.0 ps        limit 47 ps
clk_core skew, SS (own)         68.1 ps        68.2 ps        260.0 to 328.2 ps, limit
                                                              80 ps
Static drop, VSS / VDD          1.53 / 1.44 %  1.53 / 1.44 %  limit 3%
Power, TT                       74.79 mW       74.80 mW
Placed cells                    103,816        103,841        38 added, 13 removed
Cell area                       14,412.8 um2   14,415.5 um2
Wire length                     634,711 um     635,665 um
Cells moved                                    0              goal 0
Conformance: closed reserved    0 / 0 um / 0   0 / 0 um / 0   own report
tracks, trunk wire off M5/M6,
unpadded cells
Router faults                   0              0
DRC markers judged              0              0              74 windows, default draw
=============================== ============== ============== =========================

The whole run (``make eco1-signoff-run RECORD=1``, which wrote the ECO's
rows of ``runs/signoff.csv``) ended SIGNOFF PASS with 30 checks passed and
antenna, rebuilt, levels and record not applicable. The frozen check found
no change to ports, pin shapes, pin order, outline, placement or clock tree
beyond the 13 removed gates and the three new flip-flops that its
exceptions list, and counted 141 nets rerouted. The bench passed 16 of 16
items with the ``probe_disable`` run, coverage reached 99.4% of lines and
99.1% of branches, mutants 28 of 30 and 17 of 20 in control logic (the
survivors are those of record 10), gate simulation 24 of 24, and equiv
proved 14,044 of 14,044 registers against the patched RTL's synthesis. The
seven faults on the ECO's logic were each caught by the bench, the miss
forced through ``compare_valid`` among them. The rtl check compared 594 of
43,565 points over 20,000 random cycles rather than by proof, as in 1.1.

The project's own scripts on layout E1 gave the following: conformance 0
closed reserved tracks of 1,488, 0 um of trunk wire off M5/M6, 0 unpadded
cells; utilization 56.14% at the floorplan (that of layout 03 I); clk_core
skew 68.2 ps, insertion 273.8 ps mean; SLVT 24.2%; every GDS shape inside
the outline (38 layers); the scan flush through all 17 chains (1,034
shifts, 0 mismatches); the four-state reset simulation on the ECO's RTL and
on the routed netlist; the abstract's 1,301 pins and 1,369 shapes equal to
release 1.1's; the router test on the ECO's abstract (128 of 128 GPU nets
straight across, 32 of 32 pin nets, 0 faults, 235 s); and the model check
of the ECO's eight SS and FF models (no port with more slack than the
netlist). Each of the ECO's own checks failed on its bad input
(``make eco1-eco-checks-bad``): the patch script with six of the seven
registers listed, the wiring comparison on a clock trunk with one more
wire, the pin comparison on a pin moved by 1 nm.

5 DRC windows
=============

The drc check draws 74 of the die's 368 windows of 10 um. It was run alone
(``signoff run signoff/temuco_dmm_eco1.toml --only drc --seed N``, four
cores, each with its own ``--out``) with five further seeds, on the clean
build of layout E1 whose routed DEF equals this one byte for byte. The
report names no window: it gives the count drawn, and the window clips
that it keeps carry the whole die's cell tree, so the windows of one draw
could not be told from those of another and their overlap is not known.
The results are given in the following table; the default draw is the
whole sign-off run's.

======== ============ ================ ==================================
Seed     Windows      Judged markers   Markers of rules that stock blocks
                                       break too (rules)
======== ============ ================ ==================================
default  74 of 368    0                34,009 (14)
1        74 of 368    0                33,909 (13)
2        74 of 368    0                36,050 (15)
3        74 of 368    0                36,222 (13)
4        74 of 368    0                35,097 (14)
5        74 of 368    0                34,089 (15)
======== ============ ================ ==================================

No marker appeared, so nothing was fixed in the ECO or in the 1.1 base.

6 Release run
=============

The release run was ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=8`` in
a clean checkout of commit aa3a710 with an empty build folder. It rebuilt
layout 03 I (its routed DEF equal, byte for byte, to that of the 1.1
release run), made the ECO's copy, synthesized it, ran the ECO stage (DEF
equal to layout E1's above), and then ran the sign-off command with its
release bars on both configurations, and every own script on layout E1.
What it printed is compared with the README in the following table.

=================================== ============================= ==========================
Printed                             Release run                   README
=================================== ============================= ==========================
``temuco_dmm`` (layout 03 I)        SIGNOFF PASS, 29 passed;      Release 1.1 signed off,
                                    setup 0.038574 ns, hold       +38.6 / +9.2 ps
                                    0.00915 ns
``temuco_dmm_eco1`` (layout E1)     SIGNOFF PASS, 31 passed,      +38.6 ps setup, +8.6 ps
                                    record 17 of 17; setup        hold, 74.8 mW, 103,841
                                    0.038574 ns, hold 0.008608    placed cells
                                    ns, power 74.796 mW
Own conformance                     PASS, 0 / 0 / 0               0 closed tracks
Own utilization                     PASS, 56.14%                  56.14%
Own skew                            PASS, 68.2 ps, 273.8 ps mean  68.2 ps, 273.8 ps mean
Own Vt mix                          PASS, SLVT 24.2%              24.2%
Own outline                         PASS, 38 layers               38 of 38 layers inside
Own scan chains and flush           PASS, 17 chains, 14,036       17 chains, 14,036 scan
                                    flip-flops, 1,034 shifts      flip-flops
Own reset simulation, RTL and       PASS, PASS                    Section 3
routed netlist
Own router test on the ECO's        PASS, 128 of 128 GPU nets,    128 of 128, 32 of 32, no
abstract                            32 of 32 pin nets, 0 faults   fault
Own model check, ECO's views        PASS, 8 models, no port with  0 optimistic ports
                                    more slack than the netlist
Own pin comparison with 1.1         PASS, 1,301 pins, 1,369       Pins and shapes as in 1.1
                                    shapes
``make signoff``                    13 passed, 0 failed, 4,113 s  Release 1.2 signed off
=================================== ============================= ==========================

The hand-off views of layout E1 (26 files with the manifest, the chain
table among them) were built within the run, for the router test, the
model check and the pin comparison. Every figure printed agrees with the
README.

7 Not checked
=============

- The ECO was not run on a database other than layout 03 I, and the patch
  script's search for changed registers rests on random patterns; the
  Makefile's list of the seven registers and the sign-off equivalence check
  stand behind it.
- Setup was judged at sign-off, not in the ECO stage, whose view has the
  ``test_mode`` paths described above.
- The latency with the bit set was not measured against a bound (the
  specification gives none); the bench's 512 hits with the bit set took
  2,601 cycles.
