.. ============================================================================
.. 05_signoff_run2.rst     First whole sign-off run of the routed layout
.. ============================================================================

===================================================
Run 05: first whole sign-off run, layout run 03 C
===================================================

The sign-off command ran in full on layout run 03 C (commit 34fd043 RTL and
flow; 88,187 synthesized cells, one lane, route with no fault), with four
cores, in about 1 hour 50 minutes. Its lines are quoted below.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 21 constant outputs not listed ...: l1_req_data[43] ...
           fail unread_input: 30 unread inputs not listed ...: reg_wdata[10] ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 64 crossings with no [[crossing]] entry ...
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  placement    4 of 4 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
                hit_valid, l1_req_ready, l1_rsp_valid, rst_core_n, rst_reg_n
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 592 of 43556 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 5.347 % (at most 3), 37.4 mV at u_ancestor_cache.g_data[0].u_data.macro
           note: static, with ideal supplies: VDD over its 7 pin shapes on M9
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed

The run ended as follows; mutants failed only on a pending row that had
been left from before the survivors got better tests (28 of 30 caught), and
record failed because no whole run had been recorded yet.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed
           fail pending/*: nothing fails under the pending row temuco_dmm:mutants: remove the row
   OPEN  goals        1 of 2 items passed
           fail bench_cycles_per_triangle: 4.94 (at most 3) [open: ...]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for temuco_dmm
   figures: bench_cycles_per_triangle=4.94 bench_parent_hit_latency_cycles=18
            synth_cells=88177 die_area_um2=34784 cell_area_um2=14309
            wire_length_um=6.1764e+05 power_mw=74.38 period_ns=0.943
            setup_slack_ns=0.031944 hold_slack_ns=0.009243
   SIGNOFF FAIL temuco_dmm (not signed off): 22 passed; failed: mutants, structure,
   crossings, ir, electrical, record; open: goals

The misses and what followed are given in the following table.

============== ========================================================== ==========================================
Check          Cause                                                      Fix
============== ========================================================== ==========================================
structure      Request bits 63:43 are zero by the interface description;  Listed under [[allow]] with the reason
               only register bits 1:0 are writable
crossings      The crossings of the register port and the resets had no   Listed with their schemes; the check then
               entries                                                    found the clk_reg chain ending on the
                                                                          acknowledge synchronizer's first stage,
                                                                          whose D comes through a reset gate that
                                                                          the stitch script did not look through;
                                                                          the script now follows D through four
                                                                          gates (layout run 03 E)
electrical     No port buffering in the flow; repair buffered most ports  buffer_ports after global placement
               but not these five
ir             Static drop of 5.3% at the north-west cache data macro     M5 straps widened to 0.216 um and the
               and the cells beside it, with the grid fed over 7 M9       M8/M9 mesh pitch halved to 10.8 um
               shapes                                                     (layout run 03 D)
============== ========================================================== ==========================================

A partial run on the final layout (run 03 E, commit 279b96c) checked the
fixes:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    9 of 9 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 4.0514 % (at most 3), 28.4 mV at u_ancestor_cache.g_data[3].u_data.macro
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   figures: cell_area_um2=14477 power_mw=74.836 setup_slack_ns=0.066581 hold_slack_ns=0.009442

The denser grid brought VDD within 3% and VSS to 4.05%. Both peaks sit at the
corner cache-data macros of the north row, which the mesh feeds from one side
only; straps along the macro rows and feeds near the corners are the next
step. drc, lvs, gatesim, equiv and rtl were not rerun on run 03 E.
