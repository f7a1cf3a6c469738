.. ============================================================================
.. 17_release_1_3.rst     Release 1.3: SRAM clock gates and a rebuilt tree
.. ============================================================================

==================================================================
Run 17: release 1.3, SRAM clock gates and the rebuilt clock tree
==================================================================

This record gives the builds of release 1.3 (layouts 13 A to 13 I of the
runs table): the 1.2 function folded into the main line, the skew script
corrected, a clock gate on each SRAM macro, the decision on the gates'
enable timing, the rebuilt tree and what each layout gave, the power and the
slacks into and out of the macros before and after, the sign-off of layout
13 I, the further DRC draws and the hand-off. "Before" is release 1.2's
release run (layout E1, commit aa3a710); "after" is the record run of layout
13 I (``make signoff RECORD=1`` on the design files of commit 516895e). Every run
here was made on one machine of 15 cores, layouts at eight threads.
Layout 13 I was not released in the end: continuous integration failed on
its starting utilization (55.30%), and layout 13 J of record 18, synthesized
at high effort, replaced it.

1 The 1.2 function in the main line
===================================

The probe-disable patch of release 1.2 was applied to ``rtl/``, ``tb/``,
``model/``, ``tests/cases/``, ``design.json`` and ``doc/``; the bench and
vectors then equal the locked ones (``signoff lock``: PASS). The ECO's
configuration, patch, design-file script, layout stage and make targets
left the main line, the shared sign-off settings went back into
``signoff/temuco_dmm.toml`` (with ``reg_wdata[2]`` off the unread inputs and
the seven probe-disable faults), and the 1.2 abstract's pins went into
``tests/fixtures`` for the pin comparison. The locked bench reads its
vectors from ``build/temuco_dmm_eco1/src/tests/cases``, where the 1.2 ECO
build held its patched copy, so ``make vectors`` copies ``tests/cases``
there before any bench run, and ``design.json`` lists that folder as bench
data. The bench then passed 16 of 16 items (``make bench``).

2 Skew over every sink
======================

``scripts/clock_skew.tcl`` counted the registers only and reported the SRAM
clock pins apart. It now counts every clk_core register clock pin,
SRAM pins included, behind clock gates too (the gates are not sinks), fails
if an SRAM is off the tree, and prints each SRAM pin's offset from the
register mean. On layout 03 I (the tree of 1.1 and of E1) it failed: 90.6 ps
over every sink (registers 260.0 to 328.2 ps, 68.1 ps; SRAM pins 288.4 to
350.6 ps, the block-buffer pair at +76.6 and +76.8 ps and the context pair
at +68.9 and +70.6 ps from the register mean). Its new bad input hangs one
SRAM's clock pin on the root net (``damage_routed_def.py macro_clock``): on
layout 03 I the script then failed at 359.7 ps from that pin, where the old
script had passed at 68.1 ps. The miss stood in ``signoff/pending`` under
the key ``clock_skew`` until layout 13 F met the limit.

The 29 latest registers of layout 03 I hang on ``clkbuf_leaf_186`` to
``188``, on the net of ``clkbuf_6_0__f``. The tree stage of 1.1 had hung a
leaf buffer for each of the context and block-buffer macros on that net,
since the nearest ungated leaf buffer's input net was taken, with wires of
32 to 120 um (the block buffers' copies stood at (131.8, 47.0) and (130.5,
47.0) um, the net's driver at (36.3, 22.4) um; a walk of the tree in 03 I's
tree-stage DEF). That load made those registers and the four macro pins the
latest of the tree.

3 Clock gates on the macros
===========================

Each SRAM wrapper takes its macro's clock through ``clock_gate`` (ICGx1 in
the RTL; the layout sizes it), enabled by the signal on its CE pin, test
enable ``scan_en``; CE stays connected. Each wrapper asserts at every edge
that CE high implies the gate's enable. A fault whose tag gate misses the
scrub after a core reset (``tests/cases/macro_gate_fault_scrub_lost.patch``)
is caught: every bench run fails on the assertion
(``%Error: sram_256x64.sv:33: Assertion failed in
temuco_dmm_tb.dut.u_ancestor_cache.u_tag_0 ... CE high on a clock edge that
the gate stops``), the core-reset run among them (sign-off faults, 8 of 8).
On the gated RTL: bench 16 of 16, coverage 99.4% of lines and 99.1% of
branches, mutants 28 of 30 and 17 of 20 (the five survivors of record 10),
four-state reset simulation on the RTL and on the routed netlist, scan flush
through all 17 chains, equivalence of the placed netlist to the RTL
(``make equiv``, 24 s).

4 Enable timing
===============

The enable of each gate is CE itself. By the 1.2 figures the CE paths had
240.6 ps (block buffers) to 345.5 ps (context) of setup slack at SS with the
macro pins +15 to +77 ps after the register mean; with the macro pins at
+10 ps and each gate's clock pin a gate's delay (about 62 ps) ahead of them,
and the gate's setup 3 ps above CE's, the least is about 109 ps
(specification, section 12.5). No enable is therefore computed a cycle
earlier, and the early-enable register with its delayed reset was not
built. The placement stage, with the constraints' pre-tree latencies on the
gates' clock pins (-52 ps) and the macro pins (+10 ps), printed 220.8 to
295.1 ps of setup slack for the ten enables in layouts 13 G to 13 I, whose
placement stage did not run again after 13 G; the routed sign-off of layout 13 I gave at least 192.4 ps of
setup and 133.1 ps of hold on the ENA pins.

5 Layouts
=========

The layouts are given in the following table, with the SRAM pins' offsets
from the register mean: "tree stage" from the tree stage's own estimate
with placement parasitics, "routed" from the own skew script on the
extracted layout.

===== ============================================ ================ ================= ==========================
Run   Change                                       Offsets, tree    Routed skew over  Result
                                                   stage            every sink
===== ============================================ ================ ================= ==========================
13 A  ICGx4 gates beside their macros, joined on   +50 to +68 ps;   not routed        Too late: a leaf net's
      a clock net within 25 um                     block buffers                      driver plus the gate's
                                                   -24 ps                             delay
13 B  The constraints' pre-tree latencies cleared  +13 to +54 ps    not routed        The latencies had stood on
      after the tree; joins by predicted miss                                         the pins after the tree
      within 60 um                                                                    (tool warning CTS-0940);
                                                                                      no near net early enough
                                                                                      for the data ways 2, 3
13 C  A branch buffer of the gate's own beside a   +7.7 to +29.4 ps 49.5 ps           First gated layout routed;
      farther driver                                                (registers 41.0)  sign-off slack and power
                                                                                      passed (50.02 mW)
13 D  Tree target 30 ps (was 80); the best twelve  +8.8 to +30.4 ps 52.5 ps           Buffer delays mispredicted
      joins timed in turn                                           (registers 39.6)  for long branches
13 E  Planned offset +10 ps (was +15), window      +7.4 to +13.3 ps 27.4 ps           Sign-off electrical failed:
      4 ps; gate cells ICGx3, ICGx4, ICGx6p67DC;                    (registers 27.2)  no buffer at rst_core_n
      per-buffer delay per um
13 F  Port nets and their buffers dont-touch       as 13 G          40.4 ps           Sign-off electrical,
                                                                    (registers 38.8)  slack, clocks, power
                                                                                      passed; hold +3.5 ps at FF
13 G  ECO stage repairs hold below 8 ps on the     +8.3 to +11.7 ps 40.4 ps           Hold +10.2 ps at FF,
      routed parasitics                                             (registers 38.7;  SIGNOFF PASS; own model
                                                                    SRAM pins +2.6 to check failed at the clk_reg
                                                                    +16.2 ps)         inputs (section 10)
13 H  Each clock's root buffer beside its pin      +8.3 to +11.7 ps 40.2 ps           Sign-off electrical failed:
                                                                    (registers 40.2)  slew 336 ps at rebuffer4046
13 I  ECO stage counts and repairs slew and        as 13 H          40.2 ps           Release layout: SIGNOFF
      capacitance on the extracted layout                           (registers 40.2;  PASS, setup +23.9 ps,
                                                                    SRAM pins +2.7 to hold +10.3 ps
                                                                    +12.9 ps)
===== ============================================ ================ ================= ==========================

The planned offset went from +15 to +10 ps between 13 D and 13 E: with the
registers spread over about 40 ps around their mean, +15 ps put the macro
pins at the top of that spread, so that they set the skew over every sink
(13 C: 49.5 ps, latest sink a macro pin); at +10 ps they lie within it. The
reasoning from the 1.2 slacks is the specification's, section 12.5. The
register spread itself varied from 27.2 to 41.0 ps between layouts whose
placements differed.

From layout 13 G on, each gate took a branch buffer of its own (BUFx4, BUFx8 or
BUFx12f, 36.5 to 82.5 um from the gate), and the gate cells are ICGx3 (tag
pair), ICGx4 (data ways 0 to 2, context pair) and ICGx6p67DC (data way 3,
block-buffer pair). The ten branch buffers hang on six clock nets, each
placed at that net's driver before legalization, so those nets gain a short
stub and an input pin each, and the long wire to the gate is the branch
buffer's alone.

6 Power and supply
==================

The power of the workload at 943 ps (sign-off power, TT) and the ten
macros' figures from ``power/instances.tsv`` of the two runs are given in
the following table (est.: the macros' power is what their Liberty states).

================================ ============== ============== ===========================
Instance                         1.2 (E1)       1.3 (13 I)     Duty of CE in the workload
================================ ============== ============== ===========================
Cache data, ways 0 to 3          3.00 to 3.02   0.58 to 0.61   0.157 to 0.166
                                 mW each        mW each
Cache tags 0 and 1               3.10, 3.09 mW  1.15, 1.16 mW  0.348
Block buffer even, odd           3.26, 3.27 mW  0.66, 0.66 mW  0.173
Request context low, high        3.38, 3.57 mW  1.35, 1.40 mW  0.389
Ten macros                       31.69 mW       8.76 mW
Ten SRAM clock gates                            0.05 mW
Ten branch buffers                              0.09 mW
Block                            74.80 mW       49.90 mW
================================ ============== ============== ===========================

The macros saved 22.9 mW, against the 21.5 mW expected from their duties
(specification, section 13.4); the rest of the block also changed with the
new placement and tree (clock power 4.94 to 4.95 mW, combinational 13.19 to
11.87 mW). Static drop with ideal supplies at the M9 pins: VDD 1.44% to
1.20% (10.0 to 8.39 mV), VSS 1.53% to 1.33% (10.7 to 9.33 mV).

7 Slacks into and out of the macros
===================================

The worst sign-off slack of each macro group's pins, func mode, setup at SS
and hold at FF, before and after, is given in the following table (from
the two runs' ``timing/func/*/sta.tsv``; a pin group not listed is not the
worst path of any endpoint). The macro pins moved from +15 to +77 ps after
the register mean (1.2) to +2.6 to +16.2 ps (1.3).

================ ============================ ================ ================
Macros           Pins                         1.2 (E1)         1.3 (13 I)
================ ============================ ================ ================
Cache data       setup into address / CE      216.7 / 292.9 ps 204.0 / 265.1 ps
                 hold into write data         16.8 ps          15.1 ps
Cache tags       setup into write data / CE   141.2 / 266.3 ps 127.0 / 336.0 ps
                 setup out (probe compare)    122.4 ps         127.0 ps
                 hold into address            20.2 ps          21.7 ps
Block buffer     setup into address / CE      80.7 / 240.6 ps  112.6 / 305.4 ps
                 setup out (read data)        67.1 ps          97.9 ps
                 hold into write data         19.2 ps          20.5 ps
Request context  setup into address / CE      100.3 / 345.5 ps 141.4 / 259.9 ps
                 hold into write data         9.2 ps           14.3 ps
Clock gates      setup / hold on ENA                           192.4 / 133.1 ps
================ ============================ ================ ================

The block-buffer address, which the 1.2 figures put at about 14 ps at the
new offset, came out at 112.6 ps after the repair on the new placement.

8 Sign-off of layout 13 I
=========================

The record run gave SIGNOFF PASS, 29 checks passed (frozen, antenna,
rebuilt, levels and record not applicable), with the figures written to
``runs/signoff.csv``: setup +23.9 ps at SS (interpolator stage 3), hold
+10.3 ps at FF (a scan link of the block fetch), shift setup +8.05 ns,
power 49.90 mW (goal at most 65.0 mW), 85,730 cells synthesized and 100,900
placed, port registers within 12.9 ps of the mean arrival, clock latency
258.7 ps at SS by the clocks check. The own scripts on the same layout:
conformance 0 / 0 / 0 (trunks, padding, reserved tracks; leaf wire off M2
to M4 0 um), skew 40.2 ps over every sink, utilization failed at 55.30%
(README, section 3); the others are given in section 10.

Layout 13 G had also passed the sign-off command (SIGNOFF PASS, setup
+32.1 ps, hold +10.2 ps, 49.98 mW), but its views failed the own model
check (50 port checks at the clk_reg inputs of the propagated models, up to
0.67 ps optimistic), since clk_reg's root buffer stood 69 um from its pin;
layout 13 H moved it and failed sign-off electrical on one slew, which
13 I repairs.

9 DRC windows
=============

The drc check was also run alone (``signoff run signoff/temuco_dmm.toml
--only drc --seed N``, three cores each, each with its own ``--out``) with
four seeds on layout 13 I, as in the following table. The report names no
window, so the windows drawn and their overlap are not known.

======== ============ ================ ==================================
Seed     Windows      Judged markers   Markers of rules that stock blocks
                                       break too (rules)
======== ============ ================ ==================================
default  74 of 368    0                34,213 (14)
1        74 of 368    0                35,190 (12)
2        74 of 368    0                36,730 (15)
3        74 of 368    0                35,078 (15)
4        74 of 368    0                35,541 (12)
======== ============ ================ ==================================

10 Hand-off
===========

``make handoff`` built 26 files with the manifest for layout 13 I within the
record run. The own checks on them: the abstract's pins equal release 1.2's
(``tests/fixtures/release_1.2_pins.lef``, from the 1.2 release run's
abstract), 1,301 pins and 1,369 shapes in order (``make check-lef-pins``;
its bad twin, one pin moved by 1 nm, failed as it must); every GDS shape
inside the outline (38 layers); the router test over the abstract, R0,
128 of 128 GPU nets straight across, 32 of 32 pin nets, 0 faults (105 s);
the model check of the eight SS and FF models, no port with more slack than
the netlist (layout 13 G's views had failed it, section 8). The chain table
(``temuco_dmm_chains.rpt``) gives 16 clk_core chains of 873 and 874
flip-flops, even chains true and odd chains inverted, and the clk_reg chain
of 60, true. The skew script's bad twins failed as they must on layout
13 G (``make reports-bad``: a 10 ps limit, and one SRAM's clock on the root
net, 304.9 ps from that pin).

11 Release run
==============

The release run was ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=8`` in a
clean checkout of commit 064d55d with an empty build folder, then ``make
handoff``; it took about 45 minutes (01:27 to 02:12 on the machine's clock).
It rebuilt layout 13 I, its routed DEF equal byte for byte to the record
run's. What it printed is compared with the README in the following table.

=================================== ============================= ==========================
Printed                             Release run                   README
=================================== ============================= ==========================
Sign-off command, release bars      SIGNOFF PASS, 30 passed,      Signed off; +23.9 ps
                                    record 17 of 17; setup        setup, +10.3 ps hold,
                                    0.02389 ns, hold 0.010347     49.90 mW, 85,730 cells
                                    ns, power 49.905 mW, 85,730
                                    cells synthesized
Own conformance                     PASS, 0 / 0 / 0               0 closed tracks
Own utilization                     FAIL, 55.30%                  55.30%, listed miss
Own skew                            PASS, 40.2 ps, 281.2 ps mean  40.2 ps, 281.2 ps mean
Own Vt mix                          PASS, SLVT 25.8%              25.8%
Own outline                         PASS, 38 layers               38 of 38 layers inside
Own scan chains and flush           PASS, 17 chains, 14,036       17 chains, 14,036 scan
                                    flip-flops, 1,034 shifts      flip-flops
Own reset simulation, RTL and       PASS, PASS                    Section 3
routed netlist
Own router test                     PASS, 128 of 128 GPU nets,    128 of 128, 32 of 32, no
                                    32 of 32 pin nets, 0 faults   fault
Own model check                     PASS, 8 models, no port with  0 optimistic ports
                                    more slack than the netlist
Own pin comparison with 1.2         PASS, 1,301 pins, 1,369       Pins and shapes as in 1.2
                                    shapes
``make signoff``                    11 passed, 1 failed           The utilization miss
``make handoff``                    exit 0, 26 files with the     Views built
                                    manifest
=================================== ============================= ==========================

An excerpt of the sign-off command's lines in the release run (times left
out but on the last PASS line)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS temuco_dmm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure printed agrees with the README.

12 Not checked
==============

- The tree stage's join search is greedy, one gate at a time in a fixed
  order, and tries at most twelve joins a gate; it was not compared with a
  search over all gates together.
- The register spread varied between 27.2 and 41.0 ps over layouts 13 C to
  13 I; what sets it in the tree builder was not traced further.
- The gates' effect on the bench's sensitivity to stale read data (README,
  section 3) was reasoned, not measured by a test.
