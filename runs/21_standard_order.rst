.. ============================================================================
.. 21_standard_order.rst     Standard orders, reset scrub, clk_reg layers
.. ============================================================================

=====================================================================
Run 21: the standard's orders, the reset scrub and clk_reg's layers
=====================================================================

Layout 21 A is the two-lane block with three repairs over layout 20 E, in
the frozen outline, built from the files of commit eece1ea. Every run was
made on one machine of 15 cores.

1 Decode order
==============

The specification ordered vertices by rows and took the children near a,
middle, near c, near b. The displacement micromap standard orders vertices
level by level, by the upright sub-triangles of the level above in curve
order, and takes the children near V0, middle (flipped), near V1, near V2
(flipped). RTL, model and vectors followed the specification, so every test
passed while a block written through the API decoded wrongly: the counting
block (field k holds k) gave d = 0, 1, 9 at index 0 where the standard
gives 0, 17, 15.

The intake now converts the index into the path of children with the flip
bit, and a generated table (``dmm_path_fields``, from
``scripts/gen_path_fields.py``) gives each path's three field offsets. The
model and generators were brought to the standard's orders by another
author than the RTL's, with an encoder of their own for the new
``api_order`` run.

======================================= =============== ===============
Figure                                  Before (20 E)   After (21 A)
======================================= =============== ===============
``api_order``, outputs off the standard 84 of 84        0 of 84
Locked bench, new vectors               0 of 12 runs    16 of 16 items
Cycles per micro-triangle (bench)       2.644           2.65
Parent-hit latency, locked run          16              16
Cells at synthesis                      142,635         143,724
======================================= =============== ===============

The worst word layouts still take three rounds; format 3 now reaches three
as format 2 did (specification, section 7.2). ``d1_latency``,
``fill_latency`` and ``probe_wait_latency`` stay at 18, 17 and 18. No Murphi
model holds the vertex order (the block-fetch models take the words a step
needs as free choices), so none changed.

2 Reset scrub
=============

A flush or epoch wrap restarted the scrub also while ``init_done`` was 0,
so a flush written in the reset's scrub held ``hit_ready`` and
``l1_rsp_ready`` low until about 256 cycles after it. The scrub now restarts
only once ``init_done`` is 1. The ``scrub_flush`` run (flushes at seven
points of the scrub over eight resets, and one after it) failed before with
ready as late as edge 498 and passes now with ready at edge 259 every time,
the edge of a reset without a flush.

3 clk_reg's clock layers
========================

``restrict_clock_layers`` and the conformance report covered clk_core's
network alone. On the repaired netlist with the old flow clk_reg had 50.1
um of leaf wire off M2 to M4 and 0.48 um of trunk off M5/M6, unseen by the
report. Both clocks are now constrained and counted; on 21 A all four counts
are 0 um (hand-off conformance report). The damaged twin puts 20 um of M5 on
a clk_reg leaf net and fails on it.

The flow's slew repair now aims 8% under the limit, since sign-off's
extraction had read a hold buffer of 20 E at 330.5 ps against 320. The ECO
stage of 21 A ran one round: hold +4.4 to +10.0 ps, worst slew 8.2% under
its limit, setup +12.2 ps (clk_core +14.0 ps), router violations 0, global
route overflow 58.

4 Sign-off run of layout 21 A
=============================

A whole ``make signoff RECORD=1`` was made on layout 21 A from a copy of
commit eece1ea at three jobs, beside a clean-checkout CI run, in about 2 h
50 min: SIGNOFF FAIL, 27 checks passed, three failed, four not applicable.
Its last lines:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/SS: nothing fails under the pending row
           temuco_dmm_two_lane:electrical:slew/*/SS: remove the row
   FAIL  faults       22 of 37 items passed, 1520 s
           error two_lane_fault_broadcast_any_slot: the command fails without
           the fault: ... two-lane bench: not built
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row
           temuco_dmm_two_lane:record: remove the row
   SIGNOFF FAIL temuco_dmm_two_lane (not signed off): 27 passed; failed:
   electrical, faults, record; not applicable: frozen, antenna, rebuilt, levels

Electrical and record failed only on pending rows that nothing fails under
any more, so both rows were removed, and the run's 16 figures were copied
into ``runs/signoff.csv``. The 16 two-lane faults (and none of the 21
others) errored before their patches were judged: their commands built the
extra bench in ``build/bench_two_lane``, which in this copy was a link to
one shared folder, so the fault copies running side by side built over each
other. Their commands now build in a folder of the copy's own
(``TWO_LANE_DIR=fault_bench``), and the faults, electrical and record checks
were started again on the same layout.

=================================== ===================== ====================
Figure                              Run 20 E              Run 21 A
=================================== ===================== ====================
Setup, worst                        +1.6 ps               +20.7 ps
Hold, worst                         +10.4 ps              +9.8 ps
Slew over the limit                 1 pin (330.5 ps)      none
Power, workload at TT               76.32 mW              77.81 mW
Energy per micro-triangle           190.29 pJ             194.44 pJ
Cells at synthesis                  142,635               143,714
Cell area                           22,857 um2            22,832 um2
Throughput, workload                2.644                 2.65
Parent-hit latency                  16                    16
=================================== ===================== ====================

5 The model check and the signed-off run
========================================

The rerun of ``--only faults,electrical,record`` on 21 A (files of commit
099d840) passed electrical 13 of 13 and faults 37 of 37; record gave no
figure under ``--only``. Of the own scripts of that ``make signoff``, 10 of
11 passed and ``model-check`` failed.

The machine was then replaced, so layout 21 A was built again from the
files of commit b112e49 (``make handoff`` at eight threads, synthesis to
hand-off in about 20 minutes). The model check failed again, on one port:

::

   temuco_dmm_ss_func_ideal.lib read with ideal clocks, func mode, setup at
   SS: rst_core_n setup slack +845.571 ps in the model, +829.233 ps flat
   model vs flat: FAIL, 2 ports where a model gives more slack than the
   netlist or misses a check

The netlist's worst path from ``rst_core_n`` (113.8 ps under the reset's
943 ps path-delay constraint) ended at input A2 of an OA21 gate of the
core reset's test bypass (``reset_out_n = test_mode ? reset_in_n :
stage_second``). In func mode ``test_mode`` is held at 0, which holds the
gate's A1 at 1, so A2 has no fanout and OpenSTA ends the path there, at a
pin where no check stands; the timing model, which has arcs to checks and
ports only, rightly has none. The port's first path to a check, the core
reset copy's first stage, has +850.3 ps flat. Layout 20 E had passed
because there that dead end was not the worst path. Commit 9afaca6 takes an
input's slack over the path ends that meet a check (a register, gate or
output check, or under a path-delay constraint a top port or a pin with a
setup, hold, recovery or removal arc), asking for more ends until all are
checked or every group is exhausted. The check then passed on 21 A (8
models; ``rst_core_n`` -4.74 ps in the model against flat), and its bad
twin, which now also lowers ``rst_core_n``'s setup in the SS model by 20
ps, fails on it (+865.571 ps in the model, +850.313 ps flat) as well as on
the L1 response pin's hold. The netlist sessions take about five minutes a
corner and mode instead of two.

One whole ``make signoff RECORD=1 SIGNOFF_JOBS=3`` was then made on a copy
of commit 9afaca6 sharing that build (every stage's inputs unchanged), from
18:51 to 21:08 on the machine's clock, with a CI run beside it for
its first 16 minutes: SIGNOFF PASS, and all 11 own scripts passed
(``signoff: 12 passed, 0 failed``). The record check wrote its 16 figures,
which equal the committed ``runs/signoff.csv`` to the digit. Excerpt of the
run's output:

::

   PASS  slack        42 of 42 items passed, 2183 s
   PASS  electrical   13 of 13 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 4967 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 5644 s
   PASS  faults       37 of 37 items passed, 1320 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS temuco_dmm_two_lane: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, record

========================== ====================================================
Check or script            Result of the run on 21 A (commit 9afaca6)
========================== ====================================================
Slack                      setup +20.7 ps (SS, lane 0 interpolator, stage 1 to
                           2), hold +9.8 ps (FF, a scan link between the block
                           fetch's held-beat registers); shift setup +8.16 ns
Electrical                 no pin over its limit; worst slew 303 ps of 320
                           (SS, a hold buffer)
IR drop, static            VDD 1.12% (7.8 mV), VSS 1.48% (10.3 mV)
Power, workload at TT      77.81 mW; 194.44 pJ per micro-triangle
Clocks                     port registers within 9.7 ps of the mean at SS
                           (limit 47.15 ps); clock slew at most 33.6 ps at TT
Coverage                   lines 98.9%, branches 98.6%
Mutants                    27 of 30, and 19 of 20 in control logic
Faults                     37 of 37 (21 one-lane, 16 two-lane)
Conformance (own)          0 um off the clock layers on both clocks, 0 of
                           62,990 cells unpadded, 0 of 1,736 reserved tracks
                           closed
Utilization (own)          56.34% (target 56.0% within 0.5 points)
Skew (own)                 38.5 ps over 18,932 registers and 10 SRAM clock pins;
                           insertion 327.6 ps mean
Vt mix (own)               SLVT 18.3% of 168,593 cells
Spares (own)               175 groups, every kind within 16.4 um of every cell
Outline (own)              39 layers, no shape past the outline
Scan flush (own)           17 chains, 18,994 scan flip-flops, 1,343 shifts
Reset, four-state (own)    RTL and netlist: control outputs known from 4
                           clk_reg cycles into the reset
Router test (own)          128 of 128 GPU nets, 32 of 32 pin nets, no fault
Model check (own)          8 models, no port with more slack than the netlist
========================== ====================================================

Four mutants survived. Three were known from 20 E (an interpolator
multiplier's sticky bit, the register crossing's settle count and the block
fetch's pending size). The fourth is new: the middle-child compare of the
dispatch's orientation update (``dmm_path_origin``, instance
``u_dispatch.u_origin``) held at 0. The dispatch reads that instance only
for the vertex classes of the step after the cached ancestor
(``dmm_path_classes``); a sub-triangle reached through a middle child lies
inside an inverted ancestor, whose edges are interior, so its classes are
interior whichever orientation and origin the mutant gives. Commit 8350778
adds ``make origin-mutant-proof``, which proves the mutant equivalent with
a miter over every index and format, held at 0 at each of the five unrolled
levels and at all of them (6 of 6 equivalent), and which fails as it must
on a changed ``step_i`` (a counterexample at format 2, index 4); it runs in
CI. The FP16 direction conversion's survivor of 20 E is caught by the
``direction_special`` run.

The two-lane hazard bench, run on its own (``make bench-two-lane`` at four
threads), passed 14 of 14 runs.

6 Continuous integration
========================

A clean checkout of commit eece1ea with an empty home folder ran
``.ci/run`` in 26 minutes beside the sign-off run: 13 of 14 steps passed,
and ci-flow failed because the floorplan check was given the router hooks'
file as a second settings argument. Commit e607e0e mended the Makefile.
A clean checkout of commit 9afaca6 then ran ``.ci/run`` in 971 s beside
the whole sign-off run: 14 of 14 steps passed. A clean checkout of
commit 8350778, with the mutant proof as a fifteenth step, ran it in 866 s:
15 of 15 steps passed.

7 What failed or went unchecked
===============================

- A ready edge of about 258 (two synchronizer edges and the 256 scrub
  cycles) counts no ready register; the RTL gives 259 with or without a
  flush, and the run checks 259.
- Interface description, section 2: the clock ratio is bounded by the
  crossing's 24-cycle settle count (a clk_reg period of at most five
  clk_core periods), not any ratio.
- The first whole run (section 4) failed on the faults' shared folder and
  on two pending rows that were no longer needed, and the model check
  failed on a path end without a check; both are mended, and the run of
  section 5 passed whole. The release run (``make signoff RELEASE=1`` from a
  clean checkout) has not been made, so 2.0 is not released.
- The record check was written with ``--record`` and so compared nothing;
  a run without it would compare the figures with ``runs/signoff.csv``.
