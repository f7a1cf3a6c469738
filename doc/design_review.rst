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
says. The "Covered by" column names the model check, the bench run
(``+test=`` name) or the flow run that shows the case.

2 First review
==============

The findings of the first review are listed in the following table.

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
R1    A cache entry (slot 7, epoch e) survives     serious  Any epoch wrap scrubs the ancestor cache     Murphi ancestor-cache model, 2-bit
      4,096 refills of slot 7 in a set that gets            before the slot's new block is used; fills   epoch (counterexample without the
      no fills; epoch e returns and a later probe           carry the epoch read at lookup; lane copies  scrub in 12 steps); epoch-wrap
      takes the old block's corners.                        carry slot and epoch.                        bench (make bench-wrap)
R2    Two fills of ways 0 and 1 of one set, each   serious  One fill port rereads the set's tag words in Murphi ancestor-cache model with
      from its own earlier probe copy, leave way 0          the cycle before it writes them; the         two lanes; cache_race
      with one tag and another key's corners (the           replacement pointer comes from that read.
      tag macro has no write mask).
R3    A miss holds a later resident parent hit     serious  Requests waiting for a fill are parked with  latency (hit behind a miss on a
      behind it for the whole L1 round trip.                their slot; dispatch takes ready requests    300-cycle L1)
                                                            oldest first.
R4    Three back-to-back parent hits on two lanes: serious  The 18-cycle bound holds for a request that  latency; workload prints the
      the third waits for a lane; block affinity            finds a lane free; dispatch picks the lane   loaded latency
      piles runs onto one lane.                             whose interpolator frees first, affinity as
                                                            tie-break.
R5    A gated idle lane misses the synchronous     serious  Every clock gate's enable includes the reset reset_core (second reset with the
      reset and keeps an old block copy that a              and any invalidate.                          lane idle)
      later hit on a refilled slot decodes from.
R6    After a core reset the clk_reg request       serious  Each reset is carried into the other domain, reset_core, registers
      toggle keeps its parity, and the last write           and either resets both halves of the
      is performed again.                                   crossing. The zero-data acknowledge of the
                                                            first fix is replaced by S5.
R7    Settings held in both domains disagree after serious  Settings live on clk_core only; reads fetch  reset_reg
      one reset alone.                                      them through the crossing.
R8    L1 beats of a request from before a core     serious  rst_core_n clears the L1's pending           reset_core (bench L1 cleared by
      reset are taken as the first new fill.                responses; a beat with no request            the reset, stray beat counted)
                                                            outstanding is dropped and counted.
R9    With one lane nearest 50,000 cells, 3.0      serious  The throughput goal follows the lane count:  Trial synthesis (runs, record 01);
      cycles per micro-triangle cannot be met.              3.0 for two or three lanes, 5.0 for one.     workload
R10   A 64-byte block, then a malformed 128-byte   minor    Block tags hold the size.                    malformed
      request at the same address, reads the old
      block's words 8 to 15.
R11   32 resident blocks cannot split equally over minor    10 of format 1, 11 of format 2, 11 of format workload
      three formats.                                        3.
R12   Padding counted as cell area makes the core  minor    Utilization counts unpadded cells and        Floorplan check in CI
      3.6% too large.                                       macros; padded density is checked apart.
R13   The intake write and a context read meet on  minor    Superseded by S2: the read wins.             workload at full rate
      the context macros in one cycle.
===== ============================================ ======== ============================================ ==================================

3 Second review
===============

A second reading of the plan found the cases in the following table.

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
S1    A gated idle lane keeps a copy tagged (slot  serious  An epoch wrap invalidates the lane copies of Murphi block-fetch model with lane
      5, epoch 7); after 4,096 refills the same             that slot, with the lane's clock enabled,    copies (counterexample without the
      tag names a new block, and the tie-break              before the slot's new block is used.         fix in 23 steps); epoch-wrap
      sends its next hit to that lane.                                                                   bench (make bench-wrap)
S2    64 back-to-back hits keep the context macros serious  A context read wins over an intake write;    latency (first of 64 back-to-back
      busy with writes, so the first hit's context          the intake holds its write and lowers        hits)
      read waits until all 64 contexts are taken.           hit_ready.
S3    A reset copied into the other domain is      serious  Each cross-domain reset_sync is followed by  reset_core, reset_reg
      asserted asynchronously into running logic:           a sync_2ff, and only its output is used
      a second reg_ack, or a torn settings write.           there.
S4    A miss that finds no queue entry or free     serious  Such a miss is parked and its lookup         Murphi block-fetch model;
      slot stalls the lookup, and a resident hit            repeated later, oldest first, in a retry     miss_storm
      behind it waits for the L1.                           queue with one entry per context, so it
                                                            never overflows and the intake is never held
                                                            for it.
S5    Register writes during and just after a core serious  reg_ack stays low while the core or the      reset_core, registers
      reset are acknowledged and lost.                      crossing is in reset; the waiting access is
                                                            performed once afterwards.
S6    Flush has no rule for pinned or filling      serious  A flush stops every tag from matching,       Murphi block-fetch model; flush
      slots, so a hit after the flush can join a            pinned and filling slots included; the write
      fill of the old data.                                 is acknowledged once that holds and probes
                                                            miss.
===== ============================================ ======== ============================================ ==================================
