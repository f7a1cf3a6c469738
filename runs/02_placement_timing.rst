.. ============================================================================
.. 02_placement_timing.rst     Placed timing at the slow corner
.. ============================================================================

========================================
Run 02: placed timing at the slow corner
========================================

The first placements of the one-lane design missed setup at SS by far more
than the 5% of the period (47 ps) allowed at this stage. Each run below was
placed with scan flip-flops, clock gates, 5% derates and 30 ps of setup
uncertainty, with ideal clocks.

The runs are given in the following table. WNS and TNS are OpenROAD's figures
at the end of the placement stage.

=== =================================================== ======== ========= =========== =========
Run Change                                              Cells    Synthesis WNS (ps)    TNS (ns)
=== =================================================== ======== ========= =========== =========
A   First placement, balanced synthesis                 69,960   +443 ps   -273        -201
B   Synthesis for speed                                 77,522   998 ps    -137        -80.4
C   B, then setup repair after placement                77,522   998 ps    -46.5       -0.80
D   C, with the RTL fixes below                         88,187   864 ps    +30.1       0
=== =================================================== ======== ========= =========== =========

The synthesis column is the tool's estimate of the period (for run A, the
amount by which it reported the clock missed).

In run A the synthesis tool found the clock out of reach, because the
block-tag lookup missed by far, and then built every stage for area. The
worst placed paths were FP32 adders of the interpolator built as ripple
chains (1,162 ps of arrival for one stage). Building for speed (run B) gave
carry-lookahead forms, and the setup repair after placement (run C) took the
rest to within 47 ps.

Run D carries three RTL changes that the placed paths called for: the 32-way
block-tag compare moved one cycle earlier, beside the context allocation, with
its result registered; the lane's field extraction shifts by bytes and then
bits with the sign bit picked in parallel; and the level step forms
A + B + 2c + 1 as one three-operand sum. The 64-entry retry queue of the same
RTL change added about 3,550 cells. The parent-hit latency stayed at 18 cycles.
