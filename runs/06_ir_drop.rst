.. ============================================================================
.. 06_ir_drop.rst     Static IR drop over the edge SRAMs
.. ============================================================================

==========================================
Run 06: static IR drop over the edge SRAMs
==========================================

1 Before
========

The partial sign-off run of layout run 03 E read 4.05% of static drop on VSS
against the specification's 3%, and 2.83% on VDD. The grid is fed over its
M9 pins only, 14 straps a net, 1.6 um wide at a 10.8 um pitch. The worst
points of the sign-off drop map are listed below; all lie in the north macro
row.

============================================ ================== ==========
Point                                        Place (um)         Drop (mV)
============================================ ================== ==========
VSS, cache-data macro ``g_data[3]`` (east)   147.7, 201.7       28.4
VSS, cache-data macro ``g_data[0]`` (west)   4.5, 201.7         20.4
VSS, cache-data macro ``g_data[2]``          130.8, 201.7       19.5
VSS, cells between ``g_data[2]`` and ``[3]`` 137.6, 184.7       19.5
VDD, cache-data macro ``g_data[0]`` (west)   4.5, 202.1         19.8
VDD, cache-data macro ``g_data[3]`` (east)   147.7, 202.1       18.7
============================================ ================== ==========

2 Cause
=======

The current map of the same run (``ir/VSS.current.csv``) shows where the
drop builds up. The largest currents of the whole net, 1.0 to 1.9 mA, flow
in the M6 straps over ``g_data[3]`` between its M5 straps and the M7 strap
at x = 143.50 um, and through the V6 cuts onto that M7 strap. That strap runs
along the macro's west edge, and it is the only VSS M7 strap within the
macro's 8.93 um width: the next lies 10.24 um further east, beyond the die.
The macro's whole VSS current (about 6 mA at 4.2 mW) therefore flows sideways
through up to 9 um of 0.16 um M6, some 55 squares at 0.38 ohm each, and then
through a few V6 cuts. The west-edge macro ``g_data[0]`` has the same shape
on VSS, and both have it on VDD with the other strap of the pair, so the
corner macros lead both drop maps. The M1/M2 rails, the M2-to-M5 stacks and
the M8/M9 mesh carry far less current; the M6 and M7 straps cannot be made
wider, since they stand between reserved tracks 0.256 um apart.

A static solver set up as the sign-off run describes its own (the run's cell
powers, the kit's sheet resistances, the M9 pin shapes as the only feeds)
reproduced 4.05% on VSS and 2.92% on VDD on layout 03 E. Denser M7 straps
over the macros alone, as per-macro grids, left gaps in the core grid's M7
that the grid generator could not close. Halving the pitch of the core
grid's M7 to 5.12 um puts straps of both supplies over every macro and
keeps every strap midway between reserved tracks, since 5.12 um is 20
reserved periods. Halving the M6 pitch as well cut the M6 straps short at the
die edges and left them unconnected, so M6 stays at 10.24 um.

3 Fix and result
================

The core grid's M7 pitch is 5.12 um (flow/settings.tcl, ``m7_pitch``). The
M7 straps take about 3% more of the M7 tracks; the global router's overflow
went from 51 to 50 tracks, and the route ended with no fault after the ECO
stage (layout run 03 F, and 03 G after it). The conformance report stays at
zero on all three rules. The results are given in the following table.

=============================== ============ ============ =========================
Figure                          03 E         03 G         Source
=============================== ============ ============ =========================
VSS drop, sign-off              4.05%        2.01%        Sign-off ir
VDD drop, sign-off              2.83%        1.82%        Sign-off ir
Worst VSS point, sign-off       28.4 mV      14.1 mV      Sign-off, ``g_data[3]``
                                                          both
Worst VDD point, sign-off       19.8 mV      12.7 mV      Sign-off, ``g_data[0]``
                                                          and row at y 54.27 um
VSS drop, own solver            4.05%        2.01%        Own solver, 03 E powers
VDD drop, own solver            2.92%        1.78%        Own solver, 03 E powers
Setup at the ECO stage          +30.2 ps     +14.3 ps     Flow, SS, clk_core
Hold at the ECO stage           +3.3 ps      +10.2 ps     Flow, FF
=============================== ============ ============ =========================

The own solver figures of the last column are for layout 03 F, which has the
same grid as 03 G. The sign-off figures are those of the release run
(record 11). The worst VDD point has moved to the row just north of the
context macros (x 54.3, y 54.27 um): its M2 rail gets no via up over the
macros' halo, as the grid generator warns (PDN-0257), and is fed from its
ends. At 1.82% it is within the limit, and it is the next place to
strengthen.

The own solver is a scratch estimate and is not committed; the sign-off
figures are the result.
