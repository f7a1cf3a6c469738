.. ============================================================================
.. 10_tests.rst     Tests for the mutant survivors and the epoch wrap
.. ============================================================================

=====================================================
Run 10: tests for the mutant survivors and epoch wrap
=====================================================

1 Survivors
===========

The mutants check of the last whole sign-off run caught 28 of
30 mutants over all modules and 15 of 20 in control logic. Each survivor was
rebuilt by hand in a scratch copy of the RTL and run through the bench, from
a start of all ones as the mutants check runs it. The mutated netlist names
the element that a mutant touches, and two of them touch one slot only:
survivor 100 keeps slot 21's epoch over the core reset, and survivor 111
never writes slot 11's epoch at an allocation. The outcome for each is given
in the following table.

======== ================================================ =====================================================
Mutant   Effect                                           Test, or the reason for none
======== ================================================ =====================================================
100      Slot 21's epoch is not reset; from all ones its  New run ``refill``: scrub active after block 21's
         first allocation wraps and starts a scrub        fill, 30 probe hits and 34 misses against 32 and 32.
                                                          From zeros only the epoch-wrap bench sees it (epoch
                                                          FFF after the reset, a wrap at the first fill)
111      Slot 11 keeps epoch 0 at every refill, so the    New run ``refill``: the refill of slot 11 decodes
         old block's cached parent is hit (review R1)     the old block's corners (tag 2334 and every later
                                                          hit on that parent wrong), from zeros and all ones
6        A resident hit may enter the probe stage while   None. A sweep of the acceptance offset (below) shows
         an older woken request is in the table stage     one offset, 3 cycles after the last beat, where the
                                                          two outputs swap. The interface lets outputs leave
                                                          in any order, and the specification does not time a
                                                          wake-up to the cycle, so a check would encode the
                                                          RTL's wake-up delay
17       The crossing's settle window after a reset ends  None. The window is a margin: 23 cycles (21.7 ns)
         one cycle early (23 instead of 24 cycles)        still exceed the 15 ns report delay. With the window
                                                          removed altogether (settle 0) every run still
                                                          passes, and so did scratch sweeps of 40 short core
                                                          and register resets (0.1 to 4.0 ns) after a write
99       ``tag_pending_size`` loads every cycle instead   None, equivalent. The register is read only while
         of at an allocation                              ``tag_pending`` is high, the cycle after an
                                                          allocation, when both load the allocated size
110      ``lookup_q_origin_j`` loads every cycle instead  None, equivalent. Only a token taken from the hit
         of with a new hit                                port reaches ``resident_valid``, and that token
                                                          loaded the register in both; retried tokens
                                                          recompute the origin from the context table
105      A walk entry in the extract stage is not killed  None, equivalent. The probe result comes in the
         by a probe hit                                   cycle after the start, while the parent-hit entry
                                                          still holds the extract stage, and a probe hit
                                                          kills every later walk entry in the address stage,
                                                          so no walk entry reaches extract with the kill high
======== ================================================ =====================================================

The acceptance sweep for survivor 6 sent a miss on a fresh block (L1 latency
30) and a resident parent hit at delays from 26 to 55 cycles, one pair at a
time. The clean RTL lets the woken miss leave first from an offset of 2
cycles after its last beat. The mutant differs at offset 3 alone, where the
parent hit leaves first with a latency of 15 instead of 29. No output value
changes.

2 Run refill
============

``refill`` is the eleventh run of the sign-off bench. It loads one block into
each of the 32 slots after a core reset, each followed by a hit on its
parent, and reads ``STATUS`` after every fill: no scrub may start without a
reset, flush or wrap. Probe counts must then be exactly 32 hits and 32
misses. Each slot is then refilled in turn with a block whose hit has the
parent sub-triangle of the slot's first block. The slots already refilled
are pinned by hits held behind a stalled output, so the refill takes the
lowest slot not yet done. Every output is checked against the model, every
refill block must be fetched once, and only the 32 refills may miss the
cache. The run aims at each slot through the replacement order of the RTL
(lowest unpinned slot), which the specification leaves free; its checks hold
whatever slot a refill takes.

3 Epoch-wrap bench
==================

The sign-off bench may not reach inside the design, and the mutants check
runs the benches on a flattened netlist where no hierarchical name exists,
so the wrap run is a bench of its own (``tb/dmm_epoch_wrap_tb.sv``, ``make
bench-wrap``). It writes ``u_block_fetch.slot_epoch`` through a hierarchical
reference between clock edges while the block is idle, as if the slot had
been refilled 4,095 times. It runs from zeros and from all ones. It checks
that a core reset returns every epoch to 0 and that the first fills after it
wrap nothing, then a wrap at block A's fill of slot 0 (epoch 0, ``STATUS``
scrub bit high, then low), then block B refilling slot 0 at epoch 0 again.
The lane must hold A's copy (slot 0, epoch 0) before B's wrap and drop it in
the cycle after. B's first hit, on another parent, must decode B's words, and
B's hit on the parent that A cached under the same slot and epoch must miss
the cache and decode B's corners. Every output is checked against the model.

``make bench-wrap-bad`` runs the bench on a copy of the RTL in which neither
the cache nor the lane takes the wrap (``tests/cases/drop_wrap.py``), which
must fail with wrong outputs. Each half was also removed alone in a scratch
copy, and each fails on its own case, as the following table shows.

=========================== ===================================================================
RTL                         Epoch-wrap bench, from zeros and from all ones
=========================== ===================================================================
Clean                       BENCH PASS, 68 hits, 2 wraps
Wrap not taken by the cache ``STATUS.scrub`` 0 after each wrap; B's hit on A's parent a probe
                            hit, outputs of tags 236c and 236d wrong
Wrap not taken by the lane  Lane copy of slot 0 valid after the wrap; B's lane hit (tag 236b)
                            decodes A's words, and the two after it are wrong too
Both (``bench-wrap-bad``)   Failed as expected, tags 236b and 236c wrong
Survivor 100                Epoch of slot 21 FFF after the reset, a wrap at its first fill
Survivor 111                BENCH PASS (slot 0 only); caught by ``refill``
=========================== ===================================================================

4 Results
=========

The runs made are given in the following table. Scratch builds and logs are
in ``build/tbmut3``.

=================================================== ==============================================================
Run                                                 Result
=================================================== ==============================================================
``signoff run --only bench -j 3``                   PASS, 15 of 15 items, 11 runs; cycles per triangle 4.94,
(``build/signoff/tests3``)                          parent-hit latency 18 (unchanged); lock and design passed
                                                    in the first run into that folder
``make bench-wrap``                                 BENCH PASS from zeros and from all ones
``make bench-wrap-bad``                             Failed as expected
``signoff run --only mutants -j 3``                 PASS in 766 s; 100 and 111 caught by ``refill``; survivors
(``build/signoff/mutants3``)                        6, 17, 99, 105 and 110
=================================================== ==============================================================

The figures before and after are compared in the following table.

===================================== ================== =====================================
Figure                                Before             After
===================================== ================== =====================================
Mutants caught, all modules           28 of 30           28 of 30
Mutants caught, control logic         15 of 20           17 of 20
Sign-off bench runs                   10                 11
Simulation time of the bench runs     7.6 s              8.9 s (``refill`` 1.1 s)
Runs that reach an epoch wrap         none               epoch-wrap bench, 2 wraps, 0.6 s a
                                                         start, built in about a minute
===================================== ================== =====================================

5 Not covered
=============

Survivors 6 and 17 change only a cycle that the specification leaves free
and have no test. Survivors 99, 105 and 110 are equivalent by the reasoning
above; the mutants check did not decide them within its proof time, and no
proof of them was run here. A fill held at the L1 port while a scrub starts
still has no bench run.
