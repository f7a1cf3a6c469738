.. ============================================================================
.. 03_edge_pins.rst     Router faults at the die edges
.. ============================================================================

======================================
Run 03: router faults at the die edges
======================================

The first detailed routes of the real design left faults that the router
could not clear. All of them sat at the die edges, at edge pins.

The runs are given in the following table.

====== =============================================== ========== ======================================
Run    Floorplan                                       Faults     Where
====== =============================================== ========== ======================================
03 A   Macro rows flush with the north and south       131        98 at the south edge between x 20
       edges; hit pins alternating M4 and M6                      and 60 um (M4 to M6), 33 pin-access
                                                                  faults on M6 hit pins (west edge)
03 B   Rows 5.4 um in from the edges; hit pins on M4   30         All on M5 edge pins at x 16.2, 27.0,
                                                                  48.6, 124.2, 135.0 um, north and south
03 C   As B, edge pins kept off the M5 straps          see table
====== =============================================== ========== ======================================

In run 03 A the south row stood on the die edge, so the 123 pins of the
register port, clocks, resets and scan reached the logic only through the gap
between the request-context pair and the block-buffer pair, and the router
crowded them there. The M6 hit pins drew pin-access faults at the edge, while
the M4 hit pins beside them routed clean. The fix was to stand both macro rows
20 placement rows in from the edges and to put every hit pin on M4.

In run 03 B the remaining faults were shorts and spacing faults between M5
edge pins and VSS. The x positions are those of the core grid's M5 straps
(a 10.8 um pitch from 5.4 um), which run to the edge: the pins were placed
before the grid and landed on the straps. The floorplan now excludes the strap
positions, with 0.26 um of margin each side, from the north and south pin
slots.

Run 03 A was the RTL of 18:17 in a scratch build; runs 03 B and 03 C are the
committed RTL. The clock tree of run 03 B, the first of the committed RTL,
had a clk_core skew of 21.0 ps at the registers and an insertion delay of
272.7 to 293.6 ps at SS, by the tree builder's own report.
