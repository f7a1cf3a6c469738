.. ============================================================================
.. design_review.rst     Review findings on the Temuco-DMM plan
.. ============================================================================

==============================
Temuco-DMM design review
==============================

1 Scope
=======

The plan was read against the requirements by reviewers who had no part in
it. Each finding below is a concrete case that fails under the plan as first
written, worked step by step. The plan was then changed as the "Fix" column
says. The "Covered by" column names the model check, bench run (``+test=``)
or flow run that shows the case. Section 4 gives the state of each row at the
commit that carries this file.

2 First review
==============

The findings of the first review are listed in the following table.

===== ========================================================= ======== ================================================ ===========================================
Case  Failing case                                              Severity Fix                                              Covered by
===== ========================================================= ======== ================================================ ===========================================
R1    A cache entry (slot 7, epoch e) survives 4,096 refills of  serious  Any epoch wrap scrubs the ancestor cache before  Murphi model of the ancestor-cache
      slot 7 in a set that gets no fills; epoch e returns and a           the slot's new block is used; fills carry the     pipeline (2-bit epoch); a bench run
      later probe takes the old block's corners.                          epoch read at lookup; lane copies carry slot and  cannot reach a wrap (about 131,000
                                                                          epoch.                                            misses), so the model stands in
R2    Two fills of ways 0 and 1 of one set, each from its own    serious  One fill port rereads the set's tag word in the  Murphi pipeline model with two lanes;
      earlier probe copy, leave way 0 with one tag and another            cycle before it writes; the replacement pointer   ``cache_race``
      key's corners (the tag macro has no write mask).                    comes from that read.
R3    A miss holds a later resident parent hit behind it for     serious  Requests waiting for a fill are parked with their ``latency`` (hit behind a miss, slow L1)
      the whole L1 round trip.                                            slot; dispatch takes ready requests oldest first.
R4    Three back-to-back parent hits on two lanes: the third     serious  The 18-cycle bound holds for a request that      ``latency``; ``workload`` prints the
      waits for a lane; block affinity piles runs onto one lane.          finds a lane free; dispatch picks the lane whose  loaded latency
                                                                          interpolator frees first, affinity as tie-break.
R5    A gated idle lane misses the synchronous reset and keeps   serious  Every clock gate's enable includes the reset and ``reset_core``; four-state reset simulation
      an old block copy that a later hit on a refilled slot               any invalidate.
      decodes from.
R6    After a core reset the clk_reg request toggle keeps its    serious  Each reset is carried into the other domain, and ``reset_core``, ``registers``
      parity, and the last write is performed again.                      either resets both halves of the crossing.
R7    Settings held in both domains disagree after one reset     serious  Settings live on clk_core only; reads fetch them ``reset_reg``
      alone.                                                              through the crossing.
R8    L1 beats of a request from before a core reset are taken   serious  rst_core_n clears the L1's pending responses; a  ``reset_core`` (bench L1 cleared by the
      as the first new fill.                                              beat with no request outstanding is dropped and   reset, stray beat counted)
                                                                          counted.
R9    With one lane nearest 50,000 cells, 3.0 cycles per         serious  The throughput goal follows the lane count: 3.0  Trial synthesis table (specification,
      micro-triangle cannot be met.                                       for two or three lanes, 5.0 for one.              section 12); ``workload``
R10   A 64-byte block, then a malformed 128-byte request at the  minor    Block tags hold the size.                         ``malformed``
      same address, reads the old block's words 8 to 15.
R11   32 resident blocks cannot split equally over three         minor    10 of format 1, 11 of format 2, 11 of format 3.   ``workload``
      formats.
R12   Padding counted as cell area makes the core 3.6% too       minor    Utilization counts unpadded cells and macros;     Floorplan check in CI
      large.                                                              padded density is checked apart.
R13   The intake write and a context read meet on the context    minor    Superseded by S2: the read wins.                  ``workload`` at full rate
      macros in one cycle.
===== ========================================================= ======== ================================================ ===========================================

3 Second review
===============

A second reading of the plan found the cases in the following table.

===== ========================================================= ======== ================================================ ===========================================
Case  Failing case                                              Severity Fix                                              Covered by
===== ========================================================= ======== ================================================ ===========================================
S1    A gated idle lane keeps a copy tagged (slot 5, epoch 7);   serious  Any epoch wrap also invalidates every lane's     Murphi block-fetch model (lane copies);
      after 4,096 refills the same tag names a new block, and             block copy, with its clock enabled, before the    no bench run reaches a wrap
      the tie-break sends its next hit to that lane.                      slot's new block is used.
S2    64 back-to-back hits keep the context macros busy with     serious  A context read wins over an intake write; the    ``latency`` (64 back-to-back hits)
      writes, so the first hit's context read waits until all             intake holds its write and lowers ``hit_ready``.
      64 contexts are taken (about 74 cycles).
S3    A reset copied into the other domain is asserted           serious  Each cross-domain ``reset_sync`` is followed by  ``reset_core``, ``reset_reg``
      asynchronously into running logic: a second ``reg_ack``,           a ``sync_2ff``; only its output is used there.
      or a torn settings write.
S4    A miss that finds no queue entry or free slot stalls the   serious  Such a miss is parked and its lookup repeated    Murphi block-fetch model; ``miss_storm``
      lookup, and a resident hit behind it waits for the L1.              later, oldest first.
S5    Register writes during and just after a core reset are     serious  ``reg_ack`` stays low while the core or the      ``reset_core``, ``registers``
      acknowledged and lost.                                              crossing is in reset; the waiting access is
                                                                          performed once afterwards.
S6    Flush has no rule for pinned or filling slots, so a hit    serious  A flush stops every tag from matching, pinned    Murphi block-fetch model; ``flush``
      after the flush can join a fill of the old data.                    and filling slots included; the write is
                                                                          acknowledged once that holds and probes miss.
===== ========================================================= ======== ================================================ ===========================================
