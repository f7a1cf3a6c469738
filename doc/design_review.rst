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

4 Hand-off of release 1.0
=========================

Release 1.0 was read as the chip team that places 128 instances of the block
would read it, and the plan for release 1.1 was then read against the kit's
rules. The cases are listed in the following table. H1 to H4 are findings on
the 1.0 hand-off, H5 to H7 findings on the plan for 1.1, and H8 to H13 cases
that the 1.1 work itself ran into, H10 and H12 of them faults of the 1.0
hand-off as well. "Covered by" names the check and the run that shows the
case (runs, records 13 to 15).

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
H1    A GPU wire of 32 nm on the reserved track    serious  Each M6/M7 strap is a bundle of three 32 nm  Conformance report, tightened
      beside a 0.160 um M6 or M7 strap stands               wires on the free tracks between two         third rule: 214 closed on 03 G
      32 nm from it, where the kit asks 72 nm: 94           reserved tracks; the conformance rule        (1.0), 0 on 03 I; bad case
      of 893 M6 and 120 of 595 M7 reserved tracks           counts a track closed by any shape within    ``near`` (make reports-bad)
      are lost over each of the 128 blocks, while           the kit's spacing of a GPU wire on it.
      the report counted shapes on the track only.
H2    The top's global router finds no room over   serious  The abstract cannot change how the router    make abstract-route (record 15):
      the abstract: it widens every obstruction             reads a BLOCK; the integration notes have    global routing ends with
      of a BLOCK by 72 nm and lowers the layer              the top read the block as a COVER for        congestion on the 1.0 and the
      above a blocked layer, leaving 16,067 M6              global routing and as a BLOCK for detailed   1.1 abstract read as a BLOCK,
      resources against 257,001 as a COVER.                 routing.                                     passes as a COVER
H3    Rows fill the die, so cell layouts (gate     serious  The core leaves the first and last row of    check-outline on the merged GDS:
      cut 22 nm, M1 9 nm), the edge rails, their            the die empty; rails and straps stay in the  17 layers past the edges on 03 G,
      via stacks and the M5/M9 strap ends reach             core; the hand-off stops on a shape past     none on 03 I; check-outline-bad
      past the north and south edges, into the              the outline.
      abutted neighbour.
H4    The timing models carry one clock-tree       serious  One model with ideal and one with            make model-check on every port of
      latency and no clock-to-output derate: on             propagated clocks per corner and mode,       the SS and FF models (record 13):
      03 G 7,080 port checks read more slack                derates applied to clock-to-output, reset    0 optimistic; model-check-bad
      than flat timing, up to 72 ps on outputs              arcs without latency, 1 ps (ideal) and 3 ps
      and 249 ps on the reset arcs.                         (propagated) of margin.
H5    Bundles crossing on M6 and M7, joined at     serious  V6 cuts on alternate squares of the nine     Sign-off drc on 03 H (no V6
      every crossing by the grid generator, put             crossings (45.3 nm diagonal); V5 and V7      spacing marker), 03 I in the
      V6 cuts 32 nm apart (34 nm in the LEF, 45             cuts on the outer wires only, 78 nm apart.   release run
      nm in the deck); V5 and V7 likewise.
H6    Moving only the grid in leaves the cells of  serious  The rows move in by one row, with the grid   check-outline (record 14)
      the first and last rows past the outline.             and rails.
H7    One model cannot bound both checks: sinks    serious  Two models (H4), each compared in its own    make model-check (record 13)
      from about 282 to 313 ps at SS, so a setup            clock mode.
      arc to a late sink and a hold arc to an
      early one err in opposite directions under
      one latency.
H8    Five V6 cuts of nine join the outer wires    serious  The crossings alternate between the five-    The grid stage's connectivity
      only to each other and the middle wires only          cut and the four-cut square, which joins     check; sign-off grid (record 14)
      to each other; with V5 and V7 on the outer            each middle wire to the outer ones.
      wires only, every middle wire is cut off
      (45 M6 and 30 M7 pieces of VDD).
H9    With the new core the pin placer moved 656   serious  The 1.0 places are read back from a table    Pin comparison with 1.0 (record
      of the 753 edge pins it places, which the             generated from the 1.0 floorplan.            14)
      chip floorplan relies on.
H10   The router reaches no signal pin of the      critical The M4 and M5 obstructions carry             make abstract-route, 32 nets to
      abstract (no access point for ``clk_core``,           DESIGNRULEWIDTH 0.024; the hand-off stops    the pins joined (record 15);
      nor for ``hit_valid``): the notches leave             if a wide M4/M5 shape of the block lies      abstract-route-bad (the 1.0
      the minimum spacing, but the obstructions'            within its spacing of the notches.           reading) fails on pin access
      drawn width asks 72 nm. 1.0 had the same.
H11   With one wide obstruction between two        serious  The block's own tracks are drawn as lines    make abstract-route: 128 of 128
      reserved tracks, the detailed router costs            with DESIGNRULEWIDTH 0.032; V6 is            GPU nets straight across on the
      paths by its drawn width: 41,056 faults in            obstructed over the block, so GPU nets keep  track of their pins (record 15)
      the first pass, 23 minutes, GPU nets moved            one track across it.
      between tracks through V6 over the block.
H12   No mirrored placement keeps both the         serious  The integration notes allow R0 only, at an   The router test finds no origin
      reserved tracks and the M4/M5 pins on the             origin on multiples of 0.768 um; 1.0's       for MX, MY and R180 (record 15)
      GPU's grid (outline 152.280 x 228.420 um);            notes allowed all four.
      off-grid pins have no access point.
H13   Drawn at full width, every other own-track   moderate The lines are 2 nm wide, so the global       Global routes of the router test:
      wire crosses a 0.570 um cell edge of the              router counts the reserved tracks alone.     86 of 128 nets left their cell
      global router, which then takes a track                                                            row with full-width wires, 0
      off both cells; nets are moved to other                                                            with lines (record 15)
      tracks or around the block.
===== ============================================ ======== ============================================ ==================================

5 Functional ECO 1 (release 1.2)
================================

The plan for release 1.2, which adds ``CONTROL.probe_disable`` as an ECO on
the routed database of release 1.1, was read against the requirements, the
1.1 RTL, the specification, the integration notes, the sign-off
configuration and run record 15, by reading only. The plan was then
changed as the "Fix" column says. E1 to E4 are the findings of that
reading; E5 to E7 are cases that the ECO work itself ran into. "Covered by"
names the check and the run that shows the case (runs, record 16).

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
E1    The miss forced by clearing                  critical The miss is forced at ``compare_read`` (its  Bench run ``probe_disable``
      ``compare_valid``: a head dispatched with             D is ``probe_read & ~probe_disable``), so    (workload with the bit set,
      its probe unknown waits for a result that             every probe still returns a result, which    PROBE_HITS 0, PROBE_MISS equal to
      never comes, the lane never idles, the 64             the dispatch and the lane latch alike, and   the model's probes); the fault
      contexts run out and ``hit_ready`` stays              counts as a miss.                            patch that clears ``compare_valid``
      low; PROBE_MISS would not count either.                                                            hangs the bench (sign-off faults)
E2    The two new clk_core flip-flops put on the   serious  Each new flip-flop goes on a shortest chain  The ECO stage's chain choice
      nearest chain (likely one chain for both)             of its clock that has none yet; the clk_reg  (chains 4 and 5 to 874, chain 16
      give 875 against 873, and the own scan                one on chain 16; the chain table with        to 60); scan-flush on the ECO
      checks fail beyond a difference of one. Each          lengths and polarity goes with the views.    netlist; the hand-off's chain
      scan flip-flop inverts, so chain polarity                                                          table
      changes.
E3    Removing the dead old cones fails            serious  Removed cells and new flip-flops listed      Sign-off frozen on the ECO
      ``[frozen]`` placement, which counts a                under ``except``; every unchanged cell       configuration: 0 cells moved,
      removed cell; the timing rounds run                   locked around each detailed placement; a     13 removed, all listed
      detailed placement with no cell locked, so            goal of zero moved cells.
      existing cells move.
E4    A new flip-flop changes a leaf clock net,    serious  The supply grid and every clock net but the  The ECO stage's wiring comparison
      and the router also moves neighbouring                joined leaves are compared with 1.1 after    (0 of 1,374 held clock nets
      wires and the trunks, under the propagated-           routing, and the stage stops on any          rerouted); own skew before and
      clock model and a skew of 68.1 of 80 ps.              difference; skew and insertion are recorded  after; model check on the ECO
                                                            before and after.                            views
E5    A net of the routed database taken for a     critical A net is reused only where exhaustive        Sign-off equiv on the ECO layout
      cone net because the two agree on 4,096               evaluation over its sources, scan and test   (0 registers differ, record 16)
      random patterns: the first ECO layout                 inputs free, proves them equal; up to 20
      failed equivalence at two registers                   sources, more are copied.
      (``u_regs.access_rdata[2]``,
      ``u_regs.probe_disable``).
E6    Random patterns with every source bit at     serious  Each bus takes one density a block of 64     The patch script's list of
      one density never met the address decode              patterns (1/64 to 63/64); the registers the  changed registers equals the
      of ``ID`` and ``CONTROL``: read data bits 2,          RTL change reaches are listed in the         listed seven; eco-checks-bad
      8 and 9 were not found to change.                     Makefile, and the script stops on any        (a shorter list fails)
                                                            other set.
E7    The new write-data bit has no input buffer   moderate Hold repair on the ECO's own nets only,      The ECO stage's hold rounds (6
      and the new scan links none of the delay              with every other cell and net held (-11.3 ps buffers, +9.0 ps in the flow's
      that 1.1's repair gave their neighbours:              to +9.0 ps in the flow's view).              view); sign-off slack at FF
      -11.3 ps of hold at ``held_wdata[2]`` from
      ``reg_wdata[2]``.
===== ============================================ ======== ============================================ ==================================

6 Release 1.3 (power recovery respin)
=====================================

The plan for release 1.3, a new build of the 1.2 function with a clock gate
on each SRAM macro and a rebuilt clock tree, was read against the
requirements and the whole architecture plan by one reviewer with no part in
it, by reading only; it found P1 to P3, each of medium severity, and the
plan was changed as the "Fix" column says. P4 to P8 are cases that the
build itself ran into. "Covered by" names the check and the run that shows
the case (runs, records 17 and 18).

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
P1    Enable timing judged where the gate's delay  medium   Before the tree the constraints give each    Placement log: each gate
      does not exist: with ideal clocks the gate's          macro pin its planned offset (+10 ps) and    enable's setup slack with the
      clock pin and the registers that launch its           each gate's clock pin that offset less the   pre-tree latencies (at least
      enable share one latency, and an enable that          gate's delay at SS (-52 ps); the enables     100 ps); routed sign-off slack on
      meets there can fail once the tree puts the           keep more than 100 ps by the 1.2 figures,    every gate's ENA pin
      gate's clock pin a gate's delay ahead of the          so no enable is computed a cycle earlier
      macro. Placement and the early sign-off               (specification, section 12.5).
      never see it.
P2    Margin lost on every path into a macro: the  medium   The tree puts the macro pins at a planned    Own skew over every sink, with each
      1.2 macro pins came 15 to 77 ps after the             offset of +10 ps from the register mean,     macro's offset; sign-off slack
      register mean, which every path into a                chosen from the 1.2 slacks into and out of   into and out of each macro before
      macro used; balancing them with the                   each macro and stated with its reason in     and after (record 17)
      registers takes that margin from CE,                  the specification (section 12.5).
      address, write enable and write data.
P3    A registered early enable closes the gate    medium   The enable is CE itself; each wrapper        Wrapper assertions in every bench,
      on a real access: after rst_core_n alone, a           asserts in simulation that CE is never high  coverage and mutant run; the fault
      register with a synchronous reset holds 0             on an edge that its gate stops. A            whose tag gate misses the scrub
      in the first cycle, when the scrub writes             registered early enable, had one been        fails run ``reset_core`` (sign-off
      tag word 0 with CE high; the stale tag then           needed, would have been ORed with the core   faults); reset-alone runs of the
      hits later.                                           reset delayed a cycle.                       bench; equivalence of the netlists
P4    A repair removes a port's buffer: in the     moderate After the port buffers are inserted, each    Sign-off electrical
      first gated layout a repair removed the               port net but the clocks' and its buffer are  (port_buffers) on the release
      input buffer of ``rst_core_n`` and hung a             dont-touch.                                  layout
      rebuilt gate on the port (sign-off
      electrical, port_buffers).
P5    Pre-tree latencies left standing after the   moderate The flow clears both latencies whenever it   Tree-stage log: each macro's
      tree: the constraints are read again once             reads the constraints with the tree built;   offset from the tree's own
      the tree is built, and a latency set on a             sign-off reads the file with the tree built  arrivals; own skew script
      pin before stays, so the tree stage timed             and never sees them.
      the macro pins as ideal (the tool's
      warning CTS-0940).
P6    The tree builder put clk_reg's root buffer   moderate The tree stage moves each clock's root       Own model check on the release
      69 um from its pin (layout 13 G): the port            buffer beside its pin before the SRAM gates  layout's views (failed on 13 G's,
      net carried 10.15 fF of wire, and the                 join.                                        50 port checks)
      propagated timing models, which give a clock
      pin one lumped load, read the clk_reg inputs
      up to 0.67 ps more optimistic than flat
      timing beyond their 3 ps margin.
P7    The ECO stage's hold repair downsized the    moderate Each ECO round counts the slew and           ECO stage log; sign-off electrical
      driver of a 175 um net into a block-buffer            capacitance violations of the extracted      on the release layout
      macro (BUFx5 to BUFx2); rerouted, its slew            layout and runs the electrical repair while
      read 336 ps at sign-off against 320 ps                any remain.
      (layout 13 H), which no check of the flow
      counted.
P8    Starting utilization below the               moderate Synthesis runs at high effort, which keeps   Own utilization check in ``make
      specification: synthesis at medium effort             the better of a medium and a high build:     signoff`` and in CI's placement
      gave the 1.3 RTL 85,740 cells and 55.30%              87,247 cells, 56.38%, and a worst path       check (record 18)
      of the fixed core (layout 13 I), and CI               estimate 60 ps better (record 18).
      failed on the check, although sign-off
      passed.
===== ============================================ ======== ============================================ ==================================

7 Releases 1.4 and 1.5 (spare cells, metal-only ECO 2)
======================================================

Release 1.4 is a new build of the release 1.3 function with spare cells in
its base layers, and release 1.5 makes ECO 2 (``CONTROL.halt_on_error``, ID
version 3) in metal alone on the routed 1.4 database. C1 to C4 are the
findings of a review of section 13 of the plan, which covers the two
releases, read against the requirements and the rest of the plan by reading
only. C1 is of high severity and C2 to C4 of medium. The plan was changed to
answer each, and the "Fix" column gives the fix as the build carries it out.
"Covered by" names the check and the run that shows the case (runs, record
19).

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
C1    Routing the changed nets as ECO 1 did moves  high     ``scripts/eco2_wiring.py`` edits the routed  ``make eco2-wiring-check`` (wiring
      wire on M5 and above. ECO 1 removed and               1.4 DEF. A net that loses a pin loses only   comparison, router markers, XOR)
      routed again every net whose pins changed             the branch that served that pin, cut on M1   and sign-off frozen on layout E2
      (94 nets), shifted 28 unchanged neighbours            to M4. A spare group's tie net that loses    (runs, record 19);
      and had to hold its trunks. Several of ECO            pins is routed again inside its group on M1  ``make eco2-wiring-bad``, in which
      2's changed nets are existing nets that gain          to M4, since its trunk covers the tracks     each damaged input must fail: a
      a load (the core reset branch, the access             that reach the freed inputs. A net that      cut that needs M1 with M2 to M4
      strobes, the select and error-flag nets).             gains a pin keeps its wiring and is joined   allowed, new wiring held to M1, an
      One that has M5 to M7 segments in 1.4 loses           from it on M2 to M4. New nets are routed on  M5 wire added to a changed net,
      them when it is routed again, and a shifted           M2 to M4 in a scratch router session that    another net changed, a cell moved,
      neighbour or trunk changes M5 or M6. The              holds every other net as special wiring, and an M2 wire half a track off, and
      frozen clock_tree entry compares cells,               the new wiring is spliced into the start     an M6 shape added to the GDS
      places and sinks only, so moved leaf wires            DEF. ``scripts/compare_wiring.py`` compares
      pass unseen. The release run then fails on            every other net, the clock nets, the supply
      the frozen layers, or the mask set grows.             grid, cells, pins and the lines outside NETS
                                                            with the start, and refuses anything cut or
                                                            added on M5 and above except shapes inside a
                                                            pin of the net. The router's markers on the
                                                            ECO layout may not exceed the start's, and a
                                                            per-layer XOR of the merged GDS shapes
                                                            (``scripts/gds_xor.py``) names the layers
                                                            that differ.
C2    ``reg_wdata[3]`` has no port buffer. In 1.4  medium   The port buffer of ``reg_wdata[3]`` is the   Sign-off electrical on layout E2;
      the port drives nothing, so layout gives it           spare buffer nearest its pin,                own model check on the 1.5 views;
      none, and the resynthesized ECO logic has             ``spare_000_buffer_1``, 2.0 um away.         ``make eco2-logic-bad``, which
      none either, since port buffers are added in          ``scripts/eco_spares.py`` maps the port      takes the two spare buffers within
      layout. The mapped logic would hang a spare           buffers first and stops if one lies more     20 by 10 um of the south-west
      gate of ``held_wdata[3]`` straight on the             than 12 um from its pin. The register-port   corner from the base and must fail
      port. The electrical check asks for a buffer          strip holds three groups with clk_reg        the mapping (nearest free buffer
      at every switching port (runs, record 05              flip-flops, one at each cluster of register  ``spare_001_buffer_1``, 27.1 um
      failed five ports so), and a far spare adds           pins.                                        from the pin, limit 12 um)
      wire to the port net, which the lumped
      timing models read too optimistically.
C3    The V4 via onto the ``reg_wdata[3]`` pin     medium   M5 is left out of the frozen layers table,   Sign-off frozen on layout E2; the
      puts an M5 shape in the database. Its M5              which lists M6 to M9 and V5 to V8            XOR in runs, record 19; in
      landing (0.024 x 0.046 um) lies inside the            (``signoff/temuco_dmm_eco2.toml``). The mask ``make eco2-wiring-bad`` a GDS
      0.024 x 0.084 um pin, so the merged M5 mask           set is the list of layers whose merged       with an M6 shape added must fail
      is unchanged, but the frozen check compares           shapes differ in a per-layer XOR of the two  the XOR
      wires and vias on each listed layer, and a            GDS (``make eco2-wiring-check``), with pin
      shape-by-shape comparison of the GDS would            shapes counted as metal, and any layer
      name M5 as well. The release run fails, or            outside M1 to M4 and V1 to V4 fails. The
      the recorded mask set is wrong.                       wiring comparison still refuses an M5 shape
                                                            outside a pin of its net.
C4    A plain 16 um grid cannot hold every cell    medium   The groups follow the placeable area. The    ``make check-spares`` on the 1.4
      within one pitch of a group beside the macro          rows, merged into rectangles, each take the  layout and on layout E2 (runs,
      rows. The strip below the context pair has            fewest lattice cells that keep every point   record 19);
      rows up to y = 2.97 um and the band begins            within 16 um (Manhattan) of a cell's centre, ``make check-spares-bad``, which
      at y = 54.27 um, so grid rows at 16, 32 and           with a group at each centre: the band's      takes the NAND2 spares from a 50
      48 um fall in macros and halos, and a cell            grid, one row in each edge strip and one     um square of the band and must
      midway between two columns at the band's              column in each channel. One group with a     fail; the ECO's spare distances in
      edge is 18 um or more from a group. The               clk_reg flip-flop stands at each of the      record 19
      usable x ranges of the north and south                three clusters of register pins. That gives
      channels share no offset modulo 16 um, so             123 groups of 12 cells, 1,476 in all: a scan
      some channel gets no column, and a cell half          flip-flop, two inverters, a buffer, two
      way up it is 23 um or more from a group.              NAND2, two NOR2, an AOI22, an OAI22, a
      Clearing the port-buffer rows would leave no          tie-high and a tie-low cell.
      clk_reg spare flip-flop, and                          ``scripts/check_spares.py`` checks every
      ``held_wdata[3]`` could not be built.                 group and measures the largest distance from
                                                            any placed cell to the nearest spare of each
                                                            kind, against a bound of 18 um.
===== ============================================ ======== ============================================ ==================================

8 Release 2.0 (two-lane derivative)
===================================

Release 2.0 is the block with two decode lanes and their interpolators, in
its own outline, with the version-3 function. D1 to D5 are the findings of
a review of section 14 of the plan, which covers the derivative, read
against the requirements and the rest of the plan with the project's README,
specification, RTL and trial-synthesis record, by reading only. D1 and D2
are of high severity, D3 and D4 of medium and D5 of low. The plan was
changed to answer each, and the "Fix" column gives the fix as the first
step of the derivative carries it out (runs, record 20). D6 to D8 are cases
that the build itself found.

===== ============================================ ======== ============================================ ==================================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==================================
D1    Two resident parent hits on blocks X and Y,  high     The chosen lane reads the first block-word   Extra bench run ``d1_latency``
      accepted two cycles apart, go to lanes 0              round of the dispatched entry at dispatch    (12 pairs, each latency printed:
      and 1. Each reads its words in rounds of              (cycle 4). Each block-buffer macro goes to   worst 18); the locked ``latency``
      two in its cycles 5 to 8, which alone gives           the highest request class (entry words,      run; fault patch
      18 in the worst word layout. With both                walk words, background words), and among     ``two_lane_fault_d1_younger_lane_
      hits' words in one block-buffer macro the             lanes of one class to the oldest request.    first``
      rounds overlap on the single-port macros,             The worst layout alone leaves at 17, and
      urgent reads go to the lowest lane, and the           the two hits at 17 and 18. The RTL before
      second hit leaves at cycle 20. The locked             the change gave 19 for such a hit alone and
      latency run sends isolated hits only.                 23 with the older hit in lane 1.
D2    Lane 0 placed toward the north row, far      high     The block copy and extract stage of each     ``scripts/placed_paths.tcl`` on
      from the block buffer. The read data into             lane stand in a 36 x 18 um box directly      the trial placements (runs, record
      the extract stage is the tightest macro path          above the block-buffer pair, the lanes side  20); sign-off slack out of each
      of 1.x and lies on the parent-hit path, so            by side. Left free, the placer put both      block-buffer macro
      no register can be added.                             copies 130 um north of the buffer.
D3    The interpolator's output register, the      medium   No register is added there. The placer puts  Locked ``latency`` run; placed
      round robin and the ``tri_data`` register             the output registers at the east edge with   and routed slack of the output
      are one cycle on the parent-hit path, so a            the output pins, beside both interpolators'  stage (runs, record 20)
      register there makes the worst parent hit             output registers (layout 20 E: x 167 to
      19 cycles.                                            176 um against 155 to 173 um, over the same
                                                            rows).
D4    The outline joins no limit at RTL freeze,    medium   At the freeze the configuration gains the    Sign-off goals; own utilization
      so the die can grow after it with only the            frozen outline as a die-area goal, and the   check
      project's own utilization script objecting.           floorplan stage holds the frozen outline.
D5    Chain length and power goal misstated:       low      Chains are balanced from the netlist. The    Own scan-chain check and scan
      about 19,400 clk_core scan flip-flops give            65.0 mW goal is dropped and the              flush; sign-off power with the
      about 1,210 a chain, not 1,500; at 236 pJ             configuration sets at most 260 pJ per        energy goal
      per micro-triangle two lanes draw about 89            micro-triangle in the workload (power x
      mW, so 65.0 mW cannot hold.                           cycles per micro-triangle x period).
D6    The bench's ``refill`` run fails at two      medium   The generator derives the filler count from  Locked ``refill`` run at two lanes
      lanes: its eight filler hits fill one lane's          the pipeline's capacity at three lanes (15)  (passes)
      pipeline but not two, so the pin hits reach           plus one that stays queued: 16.
      a lane and unpin their slots.
D7    A resident parent hit while another block's  high     Entry-class reads go before a beat's write,  Extra bench run ``fill_latency``
      fill beats arrive waits for the beats,                which waits at most eight cycles; a          (offsets -10 to +11 from the
      which take both block-buffer macros, and a            resident hit goes ahead of woken requests    first beat, worst printed); fault
      woken miss dispatched beside it probes                while the dispatch stages are free. Worst    patch ``two_lane_fault_fill_beat_
      first: 25 cycles.                                     17 in the bench.                             extra_cycle``
D8    A resident parent hit whose probe comes one  high     The cache takes a probe in every cycle. A    Extra bench run
      cycle after a cache fill is granted waits             fill rereads its tags in a cycle without a   ``probe_wait_latency`` (worst
      two cycles for the fill's tag and data                probe, registers the new words, and writes   18); two-lane cache model with
      writes: 19 cycles. The specification said             tags and data together in a later cycle      its split-write and forwarding
      a probe waits at most one cycle.                      without a probe; a probe of the key in       variants; fault patch
                                                            flight is given the fill's data.             ``two_lane_fault_probe_wait_
                                                                                                         extra_cycle``
===== ============================================ ======== ============================================ ==================================
