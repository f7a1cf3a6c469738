.. ============================================================================
.. 07_equivalence_relation.rst     Register relation and unknowns in equivalence
.. ============================================================================

============================================================
Run 07: equivalence of the placed netlist, register relation
============================================================

Record 04 left the proof of the placed netlist against the RTL undecided and
suspected that the reference named the bits of unpacked arrays under
generated names, so that no register of the netlist found its partner. This
run checked the register relation first and then the job itself. The
netlists are those of a clean ``make equiv`` of the committed RTL, byte for
byte equal to the synthesized and placed netlists of the latest layout build,
and the equivalence checker ran on four threads.

1 Register relation
===================

Every one of the 14,041 register bits that synthesis kept has a register of
the same name in the reference, and the reference holds no register that the
synthesis ladder does not list. The ladder removes 60 more bits (the unread
upper bits of ``u_reg_cdc.access_wdata`` and ``held_wdata``), and both
designs hold the same 315 clock-gate cells. The bits of the context table,
the retry queue and the lane's block copy are named alike on both sides (for
example ``u_block_fetch.g_retry[3].entry_address[17]`` and
``u_block_fetch.slot_epoch[31][5]``), so the suspected cause was not the
cause. Pairing by name (tries 6 and 8 of record 04) failed for another
reason: the equivalence checker names a register of the reference by its
cell rather than its output net, and the kit's scan flip-flop has an inverted
output only, which that mode reads as a different value.

2 Cause and fix
===============

With the synthesis stages as hints the equivalence checker related all
registers and left 33 compare points open, the bits of
``g_lane[0].u_decode_lane.extract_fields``. Their next state reads the sign
bit of the 18-bit field window at an index that the RTL does not bound, so
the reference holds an unknown value there. The job asked the netlist to
match every value of that unknown, which is true only if the index stays in
range in every reachable state. The equivalence checker did not show that
within its budget, and its search without the hints found no relation.

The job now takes an unknown of the reference as a don't-care: either value
matches. This is what the reference writer advises where its findings name
unknowns, and the rule of the sign-off rtl check as well. The proof then
ended in about a minute, with its certificate checked. The job results are
given in the following table.

============================================ ================== ============ ================================ =========
Job                                          Registers related  Open points  Result                           Wall (s)
============================================ ================== ============ ================================ =========
Record 04, try 4: hints, unknowns held free  not reported       not reported Undecided, budget spent          2,400
Hints, unknowns held free                    14,041 of 14,041   33           Undecided, budget spent          295
Hints, unknowns as don't-care                14,041 of 14,041   0            Proved                           63
As above, one AND gate made OR before        n/a                n/a          Difference at ``reg_rdata[0]``,  411
``u_reg_cdc.reg_rdata[0]``                                                   frame 9
============================================ ================== ============ ================================ =========

The checker's lines of these jobs are in ``tools/equiv_excerpts.txt``. The
job's budget is 600 s, and an answer still missing then fails the step.

3 Cost in CI
============

A clean ``make equiv`` took 301 s on four threads: synthesis 158 s,
floorplan to placement 75 s, reference and proof 67 s. In CI the flow
through placement is already built for the flow check, so the step adds
about 70 s. ``make equiv-bad`` adds about 7 minutes, most of it in the hinted
search, which gives up before the search without hints finds the trace.

4 What the proof leaves out
===========================

The proof covers functional mode only, with ``scan_en`` and ``test_mode`` at
0 and both resets asserted at the start. Glitches on clocks and resets and
the clock-domain crossings are not judged, the SRAMs are compared at their
pins, and the 5,550 tap cells are dropped. The proof lets the netlist give
either value where the decode lane's sign read passes the end of its window.
By a reading of the RTL (not a proof) that does not happen in operation: the
field width comes from the path-offset table (1 to 11 bits) and the bit
offset is below 8, so the index is at most 17, and only register values that
the lane never holds reach past it. The routed
netlist is not proved against the RTL here; the sign-off command compares it
with the synthesized netlist.

The same gate change made before
``g_lane[0].u_interpolator.stage1_position[1][0][31]``, deep in the
interpolator's product stage, ended undecided at the 600 s budget. That fails
the step as well, but names no cause, so the bad input of ``make equiv-bad``
sits where a short trace reaches a port.

5 The sign-off rtl check
========================

The 592 of 43,556 compare points that the sign-off rtl check of layout run
03 C left to random cycles are all next states of registers it had paired by
name: the interpolator's product and sum stages (``stage1_position``,
``stage1_direction``, ``stage2_position_last``, ``stage2_direction_last``,
``stage2_scale_product``, ``stage4_displacement``) and the path offsets
(``u_dispatch.head_offsets``, ``address_offsets``). That check relates
registers on its own and takes unknowns of the RTL as either value, so its
gap is the restructured arithmetic of the multipliers and adders, not the
relation or the unknown found here. It was not rerun.
