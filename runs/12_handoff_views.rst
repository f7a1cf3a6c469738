.. ============================================================================
.. 12_handoff_views.rst     Hand-off views of run 03 E, opened
.. ============================================================================

==================================================
Run 12: hand-off views of layout run 03 E, opened
==================================================

``make handoff`` writes every hand-off view of a finished layout into
``build/<run>/handoff/``, one router session for each view, and lists the
files with their size and SHA-256 in ``MANIFEST.tsv``. It was run on a copy
of the routed files of layout run 03 E (``make -o finish handoff``, so no
stage ran again) and took 242 s with three threads, 126 s of it in the
conformance report. A second run gave the same checksums for every file but
the LEF, which had changed in between.

Each view was then opened once in another tool, as the top's team would open
it. The views and what they showed are given in the following table.

================================= ================================ ===================================================
File                              Opened with                      What it showed
================================= ================================ ===================================================
``temuco_dmm.lef``                OpenROAD, with the kit's         A BLOCK of 152.28 x 228.42 um; 1,299 signal pins
                                  technology and cell LEFs         on their edges (west M4 546, east M4 306, north M5
                                                                   324, south M5 123); VDD and VSS each 14 M9 and 21
                                                                   M8 straps; M1 to M5 obstructed over 99.99% of the
                                                                   block; on M6 799 of 893 and on M7 535 of 595
                                                                   reserved tracks free with spacing, and every other
                                                                   track covered end to end
``temuco_dmm.v``                  OpenROAD (read_verilog,          103,877 instances, 107,099 nets, 1,299 ports
                                  link_design), SS Liberty
``temuco_dmm_physical.v``         OpenROAD, SS Liberty and LEFs    490,072 instances: 380,645 fill, 5,550 taps, 10
                                                                   macros, the rest logic; 490,072 VDD connections in
                                                                   the file
``temuco_dmm_ss.spef``,           OpenROAD and OpenSTA on the      Every driver annotated but 112 with no load (unused
``temuco_dmm_ff.spef``            logical netlist                  adder carries, unread SRAM outputs, and 17 tie
                                                                   cells connected to nothing)
``temuco_dmm_func.sdc``           OpenROAD with the SS SPEF,       Read without the sign-off SDC procedures; setup
                                  without the sign-off procedures  WNS +52.8 ps, hold +23.7 ps at SS, TNS 0
``temuco_dmm_ss_func.lib``,       OpenSTA, the block placed once   1,299 pins linked; port checks in the next table
``temuco_dmm_ff_func.lib``        in a small top, ideal clocks
``temuco_dmm.gds``                KLayout (Python)                 Top cell temuco_dmm, 273 cells, 1,309 labels, no
                                                                   standard cell without layout, the three SRAM
                                                                   cells empty
``temuco_dmm.def``                OpenROAD (conformance report)    Read in full; the report passed
``temuco_dmm_conformance.rpt``    Text                             Trunk wire off M5/M6 0 um, unpadded cells 0,
                                                                   reserved-track shapes 0
================================= ================================ ===================================================

1 Abstract and the reserved tracks
==================================

The abstract keeps lanes open along the reserved M6 and M7 tracks, 96 nm wide,
so that a GPU wire of 32 nm sits 32 nm from the block's nearest own track. The
kit asks 72 nm of spacing from metal wider than 33 nm, and the block's M6 and
M7 straps (0.16 um) stand 48 nm from the centre of the reserved track on each
side of them. The 94 M6 lanes and 60 M7 lanes beside a strap are therefore
closed in the abstract, and the remaining obstructions carry ``DESIGNRULEWIDTH
0.032``, since only minimum-width wires of the block lie next to an open lane.
The conformance rule, which counts shapes on the reserved tracks themselves,
does not see this. With the M7 pitch now halved in the power grid, about 120
of the 595 M7 lanes would close.

A top of the block's size was built in OpenROAD with the abstract placed
once. Straight wires were drawn along one open M6 lane (y 113.168 um) and one
open M7 lane (x 74.256 um) and checked by the detailed router's own checker,
with the results in the following table.

=================================== ========================= ===================================
Abstract                            Wires on the two lanes    Extra wire on the next M6 track
=================================== ========================= ===================================
Obstructions at their drawn width   4 spacing faults          not run
With ``DESIGNRULEWIDTH 0.032``      0                         5 (3 shorts, 2 end-of-line)
=================================== ========================= ===================================

Routing the same nets by the router did not succeed. The global router found
no room over the block and stopped, and with ``-allow_congestion`` the
detailed router still had 2 faults after ten minutes (580 after the first
pass in a second try) and was stopped. The lanes are legal, but that the
top's router finds them by itself is not shown.

2 Timing model against flat timing
==================================

The model carries the block's clock insertion as a clock-tree path (208 ps
least, 294 ps most at SS). With ideal clocks in the top, the reader takes one
of these figures off every check, so the spread of the block's own latencies
shows as error. Three port paths at SS, from the model and from the flat
netlist with the SS SPEF, both with ideal clocks, are compared in the
following table.

=============================== ============= ============ ==========================================
Path                            Model (ps)    Flat (ps)    Difference
=============================== ============= ============ ==========================================
hit_data[57], setup, 420 ps     +314.4        +304.4       Model 10 ps optimistic
tri_data[10], output, 380 ps    +379.1        +306.6       42 ps from the 6 fF load of the flat run,
                                                           31 ps from latency spread
l1_rsp_data[181], hold, 500 ps  +658.8        +609.4       Model 49 ps optimistic
=============================== ============= ============ ==========================================

Hold at the top is thus to be judged from flat timing (netlist and SPEF), as
the sign-off notes also advise. The FF model gave the same paths faster
(setup +428.7, output +480.7, hold +578.1 ps).

3 Not opened, and caveats
=========================

- ``temuco_dmm.odb`` opens only in the router that wrote it; OpenROAD 26Q2
  refuses its newer schema. The DEF is the copy for other tools.
- The TT models, the shift-mode models and ``temuco_dmm_shift.sdc`` were
  written but not read in a second tool. The shift models differ from the
  func models in 81 lines (reset and test-mode arcs, minimum period).
- The three SPEF files are one extraction (identical checksums), since the kit
  has one set of extraction rules.
- The SRAM cells of the GDS are empty: the kit ships their abstracts only.
- 546 west pins are centred on the die edge and reach 48 nm outside it in the
  DEF and GDS (the GDS box is -0.048 to 152.280 by -0.063 to 228.466 um). The
  abstract clips them to the outline.
- The timing model leaves out path exceptions given with ``-to``, which here
  are the clock-to-clock bounds inside the block.

The picture ``runs/layout.png`` is ``make picture`` of run 03 E.

