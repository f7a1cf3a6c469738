.. ============================================================================
.. 18_release_1_3_synthesis.rst     Release 1.3: synthesis at high effort
.. ============================================================================

===========================================================
Run 18: release 1.3, synthesis at high effort (layout 13 J)
===========================================================

Layout 13 I of record 17 was signed off, but its starting utilization missed
the specification: 55.30% of the core at the floorplan, against 56% within
the 0.5 points that the utilization check allows. Continuous integration
failed on it at commit 064d55d (the placement check of ``ci-flow``), so that
build could not be released. This record gives the cause, the synthesis
settings that were tried, and layout 13 J, which replaces 13 I as the layout
of release 1.3. Every run here was made on one machine of 15 cores.

1 Cause
=======

The outline of 152.280 by 228.420 um was fixed at the RTL freeze of release
1.0 and must stay for release 1.3 to drop in where 1.2 sits, and the ten
macros keep their places, so only the synthesized cell area can move the
figure. The same synthesis script, run on this machine on the RTL of each
release, gave the figures of the following table. The floorplan counts
172.7 to 172.8 um2 more cell area than synthesis reports, in both builds.

=================== ========= ============ ============== ==================
RTL                 Cells     Area (um2)   Worst path     Utilization at
                              with macros  (estimate)     the floorplan
=================== ========= ============ ============== ==================
1.1 (commit         88,187    19,310.3     -243.0 ps      56.14% (03 I)
8f14d9a)
1.3, layout 13 I    85,740    19,016.9     -162.3 ps      55.30%
=================== ========= ============ ============== ==================

Synthesis builds for speed and sizes up the paths that its estimate shows
failing. In the 1.1 build the worst of them started at the ``test_mode``
port and ended at the register file's read data (``u_regs.access_rdata``);
in the 1.3 build at medium effort they lie in the interpolator's stage 3,
with 52.9 ns of negative slack in all against its estimate. Which paths
synthesis works on, and how much area that costs, therefore changed with
the RTL of 1.3, whose function differs from 1.1's only by the probe
disable of release 1.2 and the ten macro clock gates.

2 Settings tried
================

Four builds of the 1.3 RTL were compared in synthesis alone (four threads
each, the script of commit 064d55d with one setting changed). The
utilization of the three new builds is estimated from their area and the
172.7 um2 that the floorplan adds; that of the chosen one was then
measured.

======================== ======== ========== ========== ========= ============
Synthesis                Cells    Area (um2) Worst path TNS (ns)  Utilization
======================== ======== ========== ========== ========= ============
Medium effort (13 I)     85,740   19,016.9   -162.3 ps  -52.9     55.30%
Medium, best of 4 tries  85,641   19,076.8   -136.0 ps            55.47% (est.)
Medium, wire price 0.5   85,818   19,381.3   -233.3 ps            56.35% (est.)
High effort (13 J)       87,247   19,391.6   -102.0 ps  -7.6      56.38%
======================== ======== ========== ========== ========= ============

High effort builds at medium and at high and keeps the better. It gave the
best worst path of the four, 60 ps better than medium, and a utilization
inside the check's band. The best of four tries at medium stays below the
band, and the wire price, which trades area for less wire, makes the worst
path 71 ps worse. High effort was taken (``tools/`` commit 2ca2af6), and
synthesis now takes about 140 s at eight threads instead of about 60. The
same netlist came out at four and at eight threads, and again after the
script's comments were changed.

3 Layout 13 J
=============

Layout 13 J is the flow of layout 13 I with the new netlist, no setting
changed. The final report of the flow (both corners loaded, test controls
free) gave setup +25.7 ps and hold +11.7 ps, against +17.4 and +10.8 ps for
13 I (runs table). The own scripts on both layouts are compared in the
following table.

============================== ===================== =====================
Figure                         13 I                  13 J
============================== ===================== =====================
Utilization at the floorplan   55.30%, FAIL          56.38%, PASS
Cells at the floorplan         85,730, 11,768.2 um2  87,237, 12,143.0 um2
clk_core skew, every sink, SS  40.2 ps               37.1 ps
Insertion delay, mean, SS      281.2 ps              270.5 ps
SRAM clock pins from the       +2.7 to +12.9 ps      +6.6 to +14.6 ps
register mean
SLVT share of cells            25.8%                 16.1%
Conformance                    0 / 0 / 0 / 0 um      0 / 0 / 0 / 0 um
Scan chains                    16 x 873/874 + 60     16 x 873/874 + 60
============================== ===================== =====================

The netlist of high effort left the repair less to do: 16,481 SLVT cells
against 26,059, and a setup margin at SS 11 ps larger in sign-off (section
4).

4 Sign-off of layout 13 J
=========================

The record run, ``make signoff RECORD=1 THREADS=8`` on the design files of
commit 2ca2af6, gave SIGNOFF PASS with 29 checks passed (frozen, antenna,
rebuilt, levels and record not applicable) and wrote its figures to
``runs/signoff.csv``. They are compared with those of layout 13 I in the
following table.

=================================== ================ ================
Figure (sign-off)                   13 I             13 J
=================================== ================ ================
Setup, SS                           +23.9 ps         +35.0 ps
Hold, FF                            +10.3 ps         +11.3 ps
Power, TT, workload                 49.90 mW         49.74 mW
Ten SRAM macros                     8.76 mW          8.77 mW
Static drop, VDD / VSS              1.20 / 1.33 %    1.47 / 1.16 %
Cells synthesized / placed          85,730 / 100,900 87,237 / 102,654
Placed cell area                    14,160.1 um2     14,481.7 um2
Wire                                625,037 um       639,097 um
Port registers off the mean,        12.9 ps          17.4 ps
clk_core, SS (limit 47 ps)
Mean clock latency, clk_core, SS    258.7 ps         245.7 ps
Coverage, lines / branches          99.4 / 99.1 %    99.4 / 99.1 %
Mutants, all / control              28 of 30,        28 of 30,
                                    17 of 20         17 of 20
=================================== ================ ================

The worst setup path runs in the interpolator, from ``stage3_offset[5]`` to
``stage4_displacement[0][9]``, and the worst hold path is a scan link of the
block fetch (``g_context[49].entry_index[2]`` to the scan input of
``g_context[51].entry_index[1]``), at FF. The VDD drop rose to 1.47% at a
clock buffer in the north half, within the 3% limit. Some lines of the
sign-off run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: ... synth_cells=87237 ... power_mw=49.737 period_ns=0.943
             setup_slack_ns=0.03501 hold_slack_ns=0.011292 ...
    SIGNOFF PASS temuco_dmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

5 Own scripts and hand-off
==========================

The project's scripts ran in the same ``make signoff`` on layout 13 J, and
all twelve steps passed (``signoff: 12 passed, 0 failed``), as in the
following lines of its log::

    conformance: PASS, trunk wire off M5/M6 0 um, unpadded cells 0, closed reserved tracks 0, leaf wire off M2/M3/M4 0 um
    utilization: PASS, 56.38% (target 56.0% within 0.5 points)
    clock skew: PASS, 37.1 ps at most 80 ps over every sink, insertion delay 270.5 ps mean
    vt mix: PASS, SLVT 16.1% (limit 32.0%)
    outline: PASS, 38 layers, no shape past the outline (4 s)
    scan flush: PASS, 17 chains, 1034 shifts, compile 14 s, total 104 s
    reset x: PASS, control outputs known from 4 clk_reg cycles into the reset to 400 clk_core cycles after it
    abstract route: PASS R0, 128 of 128 GPU nets straight across (0 on another reserved track than their pins'), 32 of 32 pin nets joined, 0 router faults, 0 check faults, 0 shapes off track, 109 s
    model vs flat: PASS, 8 models, no port with more slack than the netlist
    lef pins: PASS, every pin, shape and the order as in the start abstract

The hand-off holds 26 files with the manifest. Its abstract has the pins of
release 1.2, shape for shape and in order, so the views drop in for 1.2's
as those of layout 13 I did. The chain table gives 16 clk_core chains of
873 and 874 flip-flops and one clk_reg chain of 60. The integration notes
give the figures that the GPU sees (timing models, port margins, insertion,
tree), all measured again on 13 J. Against 13 I, the worst setup into a
macro pin fell from +112.6 to +42.2 ps (an address pin of the low
request-context macro) and out of a macro from +97.9 to +38.0 ps (the even
block buffer's read data into the decode lane); both rest on the
typical-only SRAM views and are estimates.

6 DRC windows
=============

The drc check was also run alone (``signoff run signoff/temuco_dmm.toml
--only drc --seed N``, three cores each, each with its own ``--out``) with
four seeds on layout 13 J, as in the following table. The report names no
window, so the windows drawn and their overlap are not known.

======== ============ ================ ==================================
Seed     Windows      Judged markers   Markers of rules that stock blocks
                                       break too (rules)
======== ============ ================ ==================================
default  74 of 368    0                35,443 (15)
1        74 of 368    0                34,713 (14)
2        74 of 368    0                37,550 (15)
3        74 of 368    0                35,526 (12)
4        74 of 368    0                36,728 (12)
======== ============ ================ ==================================

Each draw took 875 to 929 s, the four side by side.

7 Continuous integration
========================

A clean checkout of commit 2ca2af6 with an empty home folder ran
``.ci/run`` in 640 s, with the layout of 13 J sharing the machine for part
of the run; all 15 steps passed. The ``ci-flow`` step, which had failed on
13 I's utilization, took 216 s, of which synthesis at high effort took
about 140.

8 Release run
=============

The release run was ``make signoff RELEASE=1 THREADS=8 SIGNOFF_JOBS=8`` in a
clean checkout of commit 3e3f46c with an empty build folder, then ``make
handoff``; it took 46 minutes (04:18 to 05:04 on the machine's clock). It
rebuilt layout 13 J with its routed DEF and netlist equal, byte for byte,
to the record run's. What it printed is compared with the README in the
following table.

=================================== ============================= ==========================
Printed                             Release run                   README
=================================== ============================= ==========================
Sign-off command, release bars      SIGNOFF PASS, 30 passed,      Signed off; +35.0 ps
                                    record 17 of 17; setup        setup, +11.3 ps hold,
                                    0.03501 ns, hold 0.011292     49.74 mW, 87,237 cells
                                    ns, power 49.737 mW, 87,237
                                    cells synthesized
Own conformance                     PASS, 0 / 0 / 0 / 0 um        0 closed tracks
Own utilization                     PASS, 56.38%                  56.38%
Own skew                            PASS, 37.1 ps, 270.5 ps mean  37.1 ps, 270.5 ps mean
Own Vt mix                          PASS, SLVT 16.1%              16.1%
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
``make signoff``                    12 passed, 0 failed           Every own script passed
``make handoff``                    exit 0, 26 files with the     Views built
                                    manifest
=================================== ============================= ==========================

An excerpt of the sign-off command's lines in the release run (times left
out)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS temuco_dmm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure printed agrees with the README.

9 Not checked
=============

- Only four synthesis settings were compared, each in one build; the
  synthesis seed was left at its default.
- The VDD drop rose from 1.20% to 1.47% (a clock buffer in the north half,
  beside the tag macros' branch buffers); the cause was not traced further.
- Why the low request-context macro's gate joined the tree at +17.5 ps in the
  tree stage's estimate, against a plan of +10 ps, was not traced.
