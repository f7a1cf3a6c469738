.. ============================================================================
.. 11_release_run.rst     Whole sign-off and hand-off of release 1.0
.. ============================================================================

====================================================
Run 11: whole sign-off and hand-off, release 1.0
====================================================

1 What was run
==============

Commit 854d8bf was cloned into an empty folder, with ``build/`` linked to an
empty folder of its own, and ``make signoff RECORD=1 THREADS=8`` ran there
(sign-off with four cores). It synthesized the RTL in 100 s, built layout
03 G from floorplan to GDS in 421 s, ran the sign-off command in full with
``--record`` (5,789 s), and then every own script. ``make handoff`` ran in
the same folder once the layout was built, while the sign-off command was
still running; it reads only the routed files, and its stages found their
inputs unchanged. The routed DEF, netlist and parasitics equal those of the
development build of layout 03 G byte for byte, and those of the earlier
release attempt below.

The sign-off command ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  placement    4 of 4 items passed, 233 s
   PASS  crossings    9 of 9 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 727 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram7_64x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extrac
   PASS  coverage     3 of 3 items passed, 1307 s
   PASS  equiv        6 of 6 items passed, 1328 s
   PASS  bench        15 of 15 items passed, 1658 s
   PASS  electrical   13 of 13 items passed, 1774 s
   PASS  parasitics   3 of 3 items passed, 1779 s
   PASS  slack        42 of 42 items passed, 1784 s
   PASS  corners      11 of 11 items passed, 1786 s
   PASS  rtl          7 of 7 items passed, 2951 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: not a full proof: 588 of 43556 compare points rest on 20000 random cycles (g_lane[0].u_decode_lane.addre
   PASS  routing      6 of 6 items passed, 3014 s
   PASS  power        4 of 4 items passed, 3408 s
   PASS  macros       15 of 15 items passed, 3662 s
   PASS  exceptions   3 of 3 items passed, 4672 s
   PASS  constrained  19 of 19 items passed, 4673 s
   PASS  clocks       16 of 16 items passed, 4673 s
   PASS  sdc          21 of 21 items passed, 4676 s
   PASS  gatesim      22 of 22 items passed, 4808 s
   PASS  ir           2 of 2 items passed, 5225 s
           note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
   PASS  drc          3 of 3 items passed, 5410 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram7_64x256, fakeram_256x64
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
           note: 35149 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS temuco_dmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts printed these lines.

.. code-block:: text

   conformance: clock trunk, 279 nets, 0.000 um off M5/M6 beyond pin access
   conformance: clock leaves, 747 nets, 0.000 um off M2/M3/M4 beyond pin access
   conformance: padding, 0 of 37506 listed cells without 1 free site each side
   conformance: reserved tracks, 0 shapes on every fourth M6/M7 track (wires 0, vias 0, straps 0, pins 0)
   conformance: PASS, trunk wire off M5/M6 0 um, unpadded cells 0, reserved-track shapes 0, leaf wire off M2/M3/M4 0 um
   utilization: PASS, 56.01% (target 56.0% within 0.5 points)
   clock skew: clk_core at SS, 13978 registers
     insertion delay    282.3 ps earliest,   296.0 ps mean,   312.5 ps latest
     skew                30.2 ps (limit 80 ps)
   clock skew: PASS, 30.2 ps at most 80 ps, insertion delay 296.0 ps mean
   vt mix: SLVT 21986 (21.3%), LVT 37342 (36.2%), RVT 43865 (42.5%) of 103193 cells
   vt mix: PASS, SLVT 21.3% (limit 32.0%)
   scan chains: PASS, 17 chains, 14033 of 14033 scan flip-flops
   scan flush: PASS, 17 chains, 1034 shifts, compile 34 s, total 259 s
   reset x: PASS, control outputs known from 4 clk_reg cycles into the reset to 400 clk_core cycles after it
   signoff: 7 passed, 0 failed

The printed figures and those of the run's report (setup +24.7 ps at SS,
hold +9.9 ps at FF, static drop 2.01% on VSS and 1.82% on VDD, 74.6 mW,
mutants 28 of 30 and 17 of 20, coverage 99.4% of lines and 99.1% of
branches, skew 30.2 ps, SLVT 21.3%, utilization 56.01%, conformance zero on
all three rules) were compared with the README's table, and agree. The
report's 94 figures equal those of the earlier attempt on the same layout
(section 3) but for the simulator's run time.

2 Worst paths
=============

The worst setup and hold paths of functional mode at SS and FF are listed in
the following table, from the sign-off timing reports. Shift mode has the
same hold paths and 8.1 ns of setup slack at SS.

====== ====== =========================================== =========================================== ==========
Corner Check  Startpoint                                  Endpoint                                    Slack (ps)
====== ====== =========================================== =========================================== ==========
SS     setup  ``g_lane[0].u_interpolator.stage3_offset    ``...stage4_displacement[2][25]``           +24.7
              [19]``
SS     hold   ``u_block_fetch.g_retry[23].entry_address   ``u_block_fetch.g_retry[28].entry_address   +30.7
              [24]``                                      [21]`` (scan input)
FF     setup  ``l1_req_ready`` (port)                     ``u_block_fetch.request_head[14]``          +198.1
FF     hold   ``u_block_fetch.g_retry[23].entry_address   ``u_block_fetch.g_retry[28].entry_address   +9.9
              [24]``                                      [21]`` (scan input)
====== ====== =========================================== =========================================== ==========

The SS setup path is the interpolator's offset-to-displacement stage: a
multiply-add of about 30 cells from a register behind the lane's pipeline clock
gate, 842 ps of logic against a 943 ps period less 30 ps of uncertainty. The
FF hold path is a scan link between two retry-queue entries, timed in
functional mode too since the scan input is a data pin. The next hold paths
are the register port's inputs into ``u_reg_cdc.held_addr`` (+10.3 ps at
FF).

3 Earlier attempts
==================

Two release attempts came before this one. The first, of commit c7502d1,
was stopped by hand in its sign-off after the west hit pins were found to
reach 48 nm outside the die (record 12); the pins were fixed (commit
b041cf8). The second, of commit b041cf8, built the same layout 03 G and
passed 27 checks; it failed ir and record only on the rows of
``signoff/pending`` for those two checks, since nothing failed under them
any more (static drop 1.82% on VDD and 2.01% on VSS). The rows were removed
(commit 854d8bf) and the run repeated as above.

4 Hand-off
==========

``make handoff`` took 299 s after the sign-off's layout (four threads) and
wrote 18 files, 927.7 MB, with their sizes and SHA-256 in ``MANIFEST.tsv``;
its conformance report passed with all counts at zero. Each view was then
opened once in another tool, with these results.

- LEF abstract, in OpenROAD with the kit's technology and cell LEFs: a BLOCK
  of 152.28 x 228.42 um; signal pins west 546 (M4), east 306 (M4), north 324
  (M5), south 123 (M5); VDD and VSS each 14 M9 and 21 M8 supply shapes;
  M1 to M5 obstructed over the block; 799 of 893 reserved M6 tracks and 475
  of 595 reserved M7 tracks open, the other 94 and 120 closed beside the
  power straps (section 3 of the README).
- Netlist, SS SPEF and functional SDC, in OpenROAD with the slow libraries:
  103,203 instances, 1,299 ports, 114 drivers without parasitics (all
  without a load), setup slack +14.4 ps and hold +31.4 ps at SS, TNS 0. The
  figures are the router's timer on the flow's extraction, not sign-off's.
- Timing models SS and FF of functional mode and TT of shift mode, in
  OpenSTA, the block placed once in a small top: 1,299 pins linked, and the
  port paths from ``hit_data``, to ``tri_data`` and from ``l1_rsp_data``
  met.
- GDS, in KLayout: top cell ``temuco_dmm``, 263 cells, the ten SRAMs as
  empty cells (the kit ships abstracts only), 1,309 labels, no standard cell
  without layout. No pin lies outside the outline; the grid's strap ends
  and the edge cells' well and implant shapes reach up to 22 nm past the
  north and south edges.

The physical netlist, the TT and FF SPEF (the same extraction as the SS
one), the shift SDC and the other models were written but not reopened.

5 Notes and what was not run
============================

The sign-off notes of this run say what its checks left out: the DRC deck
ran on 74 of the die's 368 windows, drawn at random, and 35,149 markers in 15
rules that stock blocks also break were not judged; LVS traced the GDS's
metal and vias to the cells' pins, since the kit has no LVS deck, and took
the SRAMs as their LEF pins; the rtl check left 588 of 43,556 compare points
to 20,000 random cycles; the static drop assumes ideal supplies along every
M9 strap. Five mutants survive (record 10).
