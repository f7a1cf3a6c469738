.. ============================================================================
.. 01_lane_count.rst     Trial synthesis for the lane count
.. ============================================================================

====================================
Run 01: trial synthesis, lane count
====================================

The statement of the lane count asks for the value of ``NUM_LANES`` that comes
nearest 50,000 placed cells. The whole top was synthesized at the SS corner
for one, two and three lanes, with the RTL as first integrated (control units,
decode lane, interpolator folded to one micro-vertex a cycle). The counts are
the synthesis tool's, before scan, repair and the clock tree.

The results are given in the following table.

========= ======== ========= ===================== ===============================
Lanes     Cells    Flops     Without interpolator  Workload cycles per triangle
========= ======== ========= ===================== ===============================
1         70,183   11,066    32,260                4.955
2         125,572  15,203    41,706                2.836
3         176,118  19,365    about 49,600          2.583
========= ======== ========= ===================== ===============================

Each interpolator takes about 42,000 cells: sixteen FP32 adders of about
1,600 to 1,800 cells and four FP32 multipliers of about 2,000 cells dominate
it. One lane is nearest 50,000 (20,000 over, against 75,000 over for two), so
``NUM_LANES`` is 1.

With one lane, the specification's throughput is one micro-triangle every 5
cycles. The locked goal of 3.0 cycles per micro-triangle is stated for two
lanes, so it misstates the requirement for the lane count chosen and stands
as a pending item with that reason. The workload figures above come from the
RTL author's own smoke bench; the official bench measured 4.942 with one lane
(sign-off bench run, ``bench_cycles_per_triangle``).

Not done: a refolding of the interpolator to four cycles a micro-triangle with
shared adders, which would cut about a quarter of its cells but not enough to
make two lanes the nearest count.
