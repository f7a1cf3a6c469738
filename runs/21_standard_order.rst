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

5 Continuous integration
========================

A clean checkout of commit eece1ea with an empty home folder ran
``.ci/run`` in 26 minutes beside the sign-off run: 13 of 14 steps passed,
and ci-flow failed because the floorplan check was given the router hooks'
file as a second settings argument. Commit e607e0e mended the Makefile;
the floorplan check and its damaged twin then passed on that checkout. The
whole CI was not run again on the mended commit.

6 What failed or went unchecked
===============================

- Layout 21 A is not signed off: the whole run failed on the two-lane
  faults' shared bench folder and on two pending rows that were no longer
  needed; the rerun of those checks had not reported at this commit, and
  the own scripts of ``make signoff`` were still running.
- The CI run on the final commit was not repeated in full.
- The issue's expected ready edge (about 258) counts no ready register; the
  RTL gives 259 with or without a flush, and the run checks 259.
- Interface description, section 2: the clock ratio is bounded by the
  crossing's 24-cycle settle count (a clk_reg period of at most five
  clk_core periods), not any ratio.
- Rerun of ``--only faults,electrical,record`` on 21 A (commit 099d840):
  electrical 13 of 13 and faults 37 of 37 passed; record gave no figure
  under ``--only`` (error). Own scripts of ``make signoff``: 10 of 11 passed,
  ``model-check`` failed and was not investigated. No single whole run has
  passed, so 21 A is not signed off.
