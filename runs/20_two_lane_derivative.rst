.. ============================================================================
.. 20_two_lane_derivative.rst     Release 2.0 step 1: two lanes, first pass
.. ============================================================================

=====================================================================
Run 20: the two-lane derivative to RTL freeze and a first full pass
=====================================================================

Release 2.0 is the block with two decode lanes, each with its own
interpolator, in its own outline, with the version-3 function of release
1.5. The one-lane block sustains one micro-triangle every 5 cycles and the
GPU needs one every 3. This record gives the first changes, the first
two-lane synthesis and floorplan, a trial layout, the RTL changes up to the
freeze, and the first full pass with its sign-off. Every run was made on
one machine of 15 cores.

1 First changes
===============

ECO 2 was folded into the main line (commit 9a47969), as release 1.3 folded
ECO 1: the RTL, model, generator, vectors and specification of version 3
became the main line, and the bench equals the version-3 bench. The ECO
patch, the ECO 2 and one-lane configurations, their make targets and
scripts left the main line; releases 1.4 and 1.5 build from commit 9f78cc0.
``NUM_LANES`` defaults to 2. The configuration
``signoff/temuco_dmm_two_lane.toml`` includes the two-lane limits, keeps
every fault of 1.x (the ECO 2 ones as ``halt_on_error_fault_*``), and sets
an energy goal of at most 260 pJ per micro-triangle in place of the 65.0 mW
power goal.

At two lanes the bench's ``refill`` run had failed with the generator's
eight filler hits: with the output stalled they filled one lane's pipeline
but not two lanes', so the pin hits reached a lane and unpinned their slots.
The generator now derives the filler count from the pipeline's capacity at
three lanes, the most the RTL accepts: two micro-triangles in the output
stage, one at the dispatch head and four in each lane (its registers, the
interpolator's output register and two in its five stages), 15 in all, and
one more that stays queued, so 16 (the specification's section on
verification). The regenerated vectors changed ``refill`` and, through the
random stream, ``wrap`` and ``probe``. The sign-off run ``--only
lock,design,bench`` then passed 16 of 16 items: 2.824 cycles per
micro-triangle, parent-hit latency 18.

2 First synthesis
=================

The first two-lane synthesis of the version-3 RTL, with the one-lane
script unchanged, gave the following.

============================== ================ ==================
Figure                         Plan             Synthesis
============================== ================ ==================
Cells                          156,000          140,030
Registers                                       18,242
Cell area (LEF, um2)           about 21,700     18,777.1
Worst slack in synthesis                        -155 ps
============================== ================ ==================

The second lane with its interpolator adds 52,793 cells to release 1.4's
87,237, not the 69,000 that the plan scaled from run 01, so the
specification's planned size is corrected to 140,000 cells. The worst
paths of synthesis were in the block fetch (``resident_slot`` from
``tag_pending_slot``), through a 66-load net that synthesis leaves
unbuffered; placement buffers such nets.

3 Floorplan and trial placement
===============================

At 56% the netlist gives a core of 46,783 um2, so the outline is 176.580 x
264.870 um (3,270 sites of 0.054 um by 981 rows), against the plan's estimate of 186 x
279 um, which assumed 21,700 um2 of cells. The macro rows are placed by the
1.x script: the north row is 93 um of macros in 176.6 um, the south row 116
um. The north, south and east pins keep the order of release 1.0's table
and are spread evenly by the floorplan stage: 324 north pins 0.533 um
apart, 123 south pins 1.403 um apart and 306 east pins 0.514 um apart over
the band between the rows. The 546 hit pins stay on the west edge as
before. The placement check passed every item, with utilization 56.13% of
the core.

The placement was first run with every cell free (run 20 A), then with the
block copy and extract stage of each lane held in a 36 x 30 um box above
the block-buffer pair, the lanes side by side (run 20 B), as the plan asks.
``scripts/placed_paths.tcl`` reported the worst setup paths into each lane
at SS with the constraints' derates and uncertainty, wires estimated from
the placement.

====================================== ============ ============
Path                                   20 A (free)  20 B (boxes)
====================================== ============ ============
Block buffer to lane 0                 +55.2 ps     +40.7 ps
Block buffer to lane 1                 +56.8 ps     +61.2 ps
Probe result to lane 0                 +208.3 ps    +181.5 ps
Probe result to lane 1                 +195.2 ps    +186.5 ps
Worst setup at placement, flow's view  +30.4 ps     -12.3 ps
====================================== ============ ============

In run 20 A the placer put both block copies 130 um north of the block
buffer, beside the dispatch and the cache, and carried the read data there
with +55 ps. The boxes put them where the plan wants them. The block buffer
paths of lane 0 then lose 15 ps, because the box of lane 0 lies 12 to 50 um
west of the macro pair's pin channel, and the worst path of the block moved
into an interpolator (stage 0 to stage 1 of lane 0, -12.1 ps), which the
boxes do not touch; placement alone moves that figure by about 2% of the
period. Both runs are within 5% of the period, and the boxes were kept.

The spare groups follow the 1.4 rules: 175 groups of 12 cells, 2,100 cells
or 1.27% of the placed cells. After global placement the group nearest each
clk_reg register moves its flip-flop onto clk_reg, before the tree and the
chains are built: six groups moved, eight clk_reg spare flip-flops in all,
and every one of the 65 clk_reg registers lies within 13.5 um of one (in
release 1.5 the one used lay 61.9 um from its loads).

4 Trial layout 20 B
===================

Run 20 B went through the tree, routing, the ECO stage and the finish stage
on the first two-lane netlist. Its figures:

=========================================== ============================
Figure                                      Run 20 B
=========================================== ============================
Setup after the tree (before repair)        -177.4 ps (``held_addr`` on
                                            clk_reg), -85.8 ps on clk_core
                                            scan enables
Global route overflow, last round           55 tracks on 55 edges
Router violations after detailed routing    0
Setup and hold at the ECO stage             +4.6 ps, +10.1 ps
Sign-off ``--only slack,electrical``        setup +18.6 ps, hold +8.4 ps;
                                            electrical 13 of 13 (929 s)
clk_core skew over 18,354 sinks             39.3 ps (aim 40, limit 80)
Conformance                                 0 um, 0 cells, 0 tracks
SLVT share                                  19.8% of 164,770 cells
Early sign-off on the placed DEF            5 of 5 groups passed
Equivalence, placed netlist against RTL     proved in 50 s
=========================================== ============================

The global router ended with 55 tracks of overflow, and the detailed router
cleared them. Run 20 B was made on the RTL before the freeze and serves as
the trial placement of the plan; it was not signed off whole.

5 RTL changes up to the freeze
==============================

Review finding D1 was reproduced in a latency harness of the RTL's author
and then by the extra bench (run ``d1_latency``): two resident parent hits
two cycles apart in the two lanes left at 19 and 20, and at 23 and 20 when
the older hit was in lane 1. A format-2 parent hit whose step needs three
words of the odd macro and one of the even macro left at 19 alone, which
the locked ``latency`` run does not reach, since its vectors hold no such
parent. The lane read words 0 and 1 first while the probe was out, its own
entry's words only a cycle later, and urgent reads went to the lowest lane.
Commit b3817f4 reads the entry's first round at dispatch and grants each
macro by request class and age (the specification's section on the unloaded
pipeline).

The extra bench then showed two further losses, which the review had not
named. A resident parent hit accepted while another block's fill beats
arrived waited for the beats (25 cycles at offsets -5 to -3 from the first
beat), and at offsets +8 to +11 the woken miss probed ahead of it (19 to 22).
A parent hit whose probe came one cycle after a cache fill was granted
waited two cycles for the fill's tag and data writes (19), while the
specification said that a probe waits at most one cycle. Commit 13e42a4
makes a beat's write wait for entry-class reads (eight cycles at most), lets
a resident token pass woken tokens in dispatch, and lets the cache take a
probe in every cycle, with the fill's tag and data written together in a
later cycle without a probe and its key forwarded to a probe while in
flight.

================================== =========== =========== ===========
Figure                             f49cceb     b3817f4     13e42a4
================================== =========== =========== ===========
``d1_latency`` worst               20          18          18
``fill_latency`` worst             not run     25          17
``probe_wait_latency`` worst       not run     19          18
Locked ``latency`` run             18          16          16
Workload, cycles per micro-tri.    2.824       2.810       2.644
Cells at synthesis                 140,030     144,116     142,635
Worst slack at synthesis           -155 ps     -157 ps     -101 ps
================================== =========== =========== ===========

The locked bench passed 16 of 16 items on each, and at one lane (in a copy
with ``NUM_LANES`` = 1) 16 of 16 at 4.909 cycles per micro-triangle. The
worst slack at synthesis is before any buffering; it lies on the block
fetch's ``resident_slot``, behind a net of 66 loads that layout buffers.

Layout 20 C (commit b3817f4, lane boxes 36 x 30 um) reached setup -54.8 ps
in sign-off (``--only slack,electrical``): 1,109 endpoints, the worst in the
interpolator of lane 1 and in the dispatch's ``head_offsets``, and six hold
buffers over the 320 ps slew limit. The placer closes a region to every
other cell, so a 30 um box held only its 1,073 registers at 36% and kept
their extract logic outside; the boxes were cut to 18 um (66% full), which
moved placed WNS on that netlist from +18.7 to +28.8 ps (commit b1e5b09).
The placement of 20 C showed both interpolators' stage registers mixed over
the same 80 x 70 um of the band, so a band of the core's width was tried
for each interpolator's registers, lane 0's below lane 1's. The placer
stopped at once: the two bands closed about 8,000 um2 more than the rest of
the core could hold (its utilization outside the regions came to 170%), so
the bands were dropped and the interpolators stay free.

A lane count of three is still accepted by the RTL, but three worst-layout
parent hits two cycles apart on three lanes need nine reads of the odd macro
in eight cycles, so the third leaves at 19 in the author's harness; the
bound is met at one and two lanes only.

6 RTL freeze and layout 20 E
============================

The RTL was frozen at commit 13e42a4, and commit f63bf5a fixed the outline
of its netlist in the floorplan settings (177.714 x 266.490 um, 47,359.0
um2) and added it to the configuration as a die-area goal. Rebuilding the
floorplan, scan and power grid stages with the frozen outline gave
byte-identical databases, so layout 20 E is the layout of commit f63bf5a.

=========================================== ============================
Figure                                      Run 20 E
=========================================== ============================
Cells at synthesis                          142,635 (18,777 registers)
Cell area at synthesis (LEF)                19,112.7 um2
Utilization at the floorplan                56.14% of the core
Placed WNS, flow's view                     +28.7 ps
clk_core setup after the tree, before       -194.7 ps (held_addr path
repair                                      under the crossing bound)
Global route overflow, last round           49 tracks on 49 edges
Router violations                           0
ECO stage, clk_core setup, flow's view      -11.5 ps (a pipeline gate
                                            enable of interpolator 0)
ECO stage, hold                             +11.1 ps
clk_reg spare flip-flops                    7 (5 moved after global
                                            placement), every clk_reg
                                            register within 11.4 um of one
=========================================== ============================

Every own script passed on layout 20 E, 12 of 12, run once each in the
order of ``make signoff``:

=========================== ================================================
Script                      Result
=========================== ================================================
Conformance                 0 um trunk off M5/M6, 0 um leaf off M2 to M4, 0
                            unpadded of 61,246 listed cells, 0 of 1,736
                            reserved tracks closed
Utilization                 56.14% (target 56% within 0.5 points)
Skew                        35.7 ps over 18,890 sinks; SRAM pins +5.5 to
                            +18.5 ps from the register mean
Vt mix                      SLVT 18.3% of 170,658 cells
Spares                      175 complete groups, 2,100 cells (1.23%), every
                            kind within 16.7 um of every placed cell
Outline                     39 of 39 GDS layers inside
Scan flush                  17 chains, 18,944 scan flip-flops, flushed
                            through every chain with no mismatch
Four-state reset, RTL and   control outputs known from 4 clk_reg cycles into
routed netlist              the reset; ``hit_ready`` rose 259 cycles after
Hand-off views              built, manifest complete
Router test on the abstract 128 of 128 GPU nets, 32 of 32 pin nets, no fault
Model check                 8 models, no port with more slack than the
                            netlist
=========================== ================================================

7 Sign-off run of layout 20 E
=============================

One whole ``signoff run`` of ``signoff/temuco_dmm_two_lane.toml`` was made
on layout 20 E, from a copy of the files of commit f63bf5a, at three jobs:
SIGNOFF FAIL, 28 checks passed, electrical and record failed, four not
applicable, in about 110 minutes. The run's last lines:

::

   FAIL  electrical   11 of 13 items passed, 2033 s
           fail slew/func/SS: 1 pins over; worst hold48451/Y 0.3305 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold48451/Y 0.3305 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 2040 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       21 of 21 items passed, 684 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for temuco_dmm_two_lane: run once with --record, and commit it
   SIGNOFF FAIL temuco_dmm_two_lane (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels

Its figures are given in the following table.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
Setup, worst                        +1.6 ps (SS, ``g_lane[1].u_interpolator``
                                    stage 3 to stage 4)
Hold, worst                         +10.4 ps (FF, a scan link between two block
                                    copy registers of lane 1)
Throughput, workload                2.644 cycles per micro-triangle
Parent-hit latency, locked run      16 cycles
Power, workload at TT               76.32 mW (macros 32.18 mW, clock tree 8.32
                                    mW, leakage 1.70 mW)
Energy per micro-triangle           190.29 pJ (goal at most 260)
Static IR drop                      VDD 1.99% (13.9 mV), VSS 2.83% (19.8 mV)
Die area                            47,359 um2 (goal 47,358.9 to 47,359.1)
Placed cells, cell area             170,658 (140,049 logic), 22,857.2 um2
Port registers from the mean        23.5 ps
Coverage                            lines 99.4%, branches 99.1%
Mutants                             27 of 30, 19 of 20 in control logic
=================================== ===========================================

Both misses stand in ``signoff/pending`` with their figures. The slew miss
is a hold buffer (``hold48451``) whose output the ECO stage's own
extraction read under the limit; the ECO stage needs a slew margin against
the sign-off extraction, which is work of the closure step. The record
check wants a row of the two-lane block in ``runs/signoff.csv``, which the
release run writes. The faults check judged the 21 faults of the one-lane
releases; the 14 faults on the two-lane hazards were added to the
configuration after this run (commit 00767d8) and are judged by ``make
bench-two-lane``, since the command names no run of an extra bench when
one fails. The mutant check left four survivors: the sticky bit of an
interpolator multiplier, the exponent compare of an FP16 direction
conversion, the settle counter of the register crossing and the allocation
condition of the block fetch's pending size.

The power of the two-lane block is higher than release 1.4's 50.71 mW, but
each micro-triangle costs less: 190.3 pJ against 236 pJ, because the clock
tree, the macro clocks behind their gates and the leakage are shared by
twice the throughput.

8 Continuous integration
========================

A clean checkout of commit 00767d8 with an empty home folder ran
``.ci/run`` in 804 s (13.4 minutes), while the sign-off run of 20 E shared
the machine: all 14 steps passed (flow through placement 330 s, early
sign-off 224 s, equivalence 43 s, its damaged twin 198 s, bench 34 s,
mutants 546 s, coverage 50 s).

9 What failed or went unchecked
===============================

- Layout 20 E is not signed off (section 7).
- The worst setup slack of +1.6 ps leaves no margin, and the flow's own view
  of the routed database reads -11.5 ps on clk_core.
- Run 20 D's whole sign-off run was stopped after 24 minutes; its figures
  stop at the checks listed in its log (placement, grid and LVS passed).
- The D1 harness of the RTL's author and its sweeps of fill offsets are
  throwaway and not committed; the committed cases are the extra bench's.
- ``NUM_LANES`` = 3 was not built; by the harness, three worst-layout hits
  on three lanes leave the third at 19 cycles.
- The two-lane Murphi block-fetch model checks the beat's forced turn with
  a limit of one cycle, not eight, and not the ``l1_rsp_ready`` rule.
- Of the four mutants that survived the sign-off run of 20 E, the FP16
  direction conversion's infinity compare is now caught by the two-lane
  bench's ``direction_special`` run (commit d577cd2; coverage with it
  passed, lines 99.4%, branches 99.1%). The multiplier's sticky bit and the
  block fetch's pending size are equivalent by argument (the first also
  proved on the multiplier alone; the sequential proof of the block fetch
  ran out of its 420 s budget, which is no pass). The register crossing's
  settle counter changes only a latency that the interface leaves open.
  The mutant check was not run again after the new run was added.
