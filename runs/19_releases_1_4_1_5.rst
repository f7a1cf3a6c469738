.. ============================================================================
.. 19_releases_1_4_1_5.rst     Releases 1.4 and 1.5: spares and ECO 2
.. ============================================================================

==========================================================================
Run 19: releases 1.4 and 1.5, spare cells and metal-only ECO 2 (14 A, E2)
==========================================================================

Release 1.3 held no spare cells, so any change after its base masks would
have needed new base layers. Release 1.4 (layout 14 A) is the 1.3 function
with 123 spare groups in its base, and release 1.5 (layout E2) is ECO 2
(``CONTROL.halt_on_error``, ID version 3) made in metal alone on the routed
1.4 database. This record gives the first changes, the spare build, the
ECO's logic and wiring with the attempts that failed, and the sign-off of
both layouts. Every run was made on one machine of 15 cores.

1 First changes
===============

The bench read its vectors from the folder of the release 1.2 ECO build
(``build/temuco_dmm_eco1/src/tests/cases/``), which ``make vectors`` had to
fill. Commit 9114d7c points every ``$readmemh`` of the bench at
``tests/cases/`` and removes that step; it is the only change to ``tb/``
in the main line, seven files and 41 lines, each a path or its message:

::

   -        $readmemh("build/temuco_dmm_eco1/src/tests/cases/l1_image.hex", image);
   +        $readmemh("tests/cases/l1_image.hex", image);

The bench then passed 16 of 16 items. The integration notes' claim that
every data port meets a flip-flop or a gate enable behind its buffer was
read again on layout 13 J by a new query script (``scripts/port_loads.tcl``,
commit 45bb4c2). The data buses meet a flip-flop and the register inputs
their hold multiplexer, but the control inputs meet logic: ``tri_ready``
reaches a clock gate's enable through three gates. The notes were corrected.

The plan asked that the spare groups first be added by script to the placed
1.3 database and the sign-off's structure, equivalence, crossings and timing
checks be run on it, to learn how the command reads spare cells. That probe
was not run: the flow was changed first, and the command met spare cells in
the record run of layout 14 A (section 3), where every check passed. What
the command makes of spare cells is therefore known only from that run.

2 Spare groups and layout 14 A
==============================

The flow places 123 spare groups before global placement, fixed: a lattice
over the band between the macro rows, one row in each edge strip, one
column in each channel between macros, and three groups with a clk_reg
flip-flop at the register pins of the south edge (commit 9d8222c, the
specification's section on spare cells). Each group holds a scan flip-flop,
two inverters, a buffer, two NAND2, two NOR2, an AOI22, an OAI22 and a
tie-high and a tie-low cell, 1,476 cells in all. The spare flip-flops hang
on ungated leaf nets of their clock and sit in its scan chains with D tied.
Every stage from placement to finish compares the spares with the list that
placement wrote and stops on a difference.

Layout 14 A is the flow of layout 13 J with the spares, every setting of
1.3 unchanged. The own spare script gave the census and distances of the
following table on it (``make check-spares``, bound 18 um).

========= ===== ====================== ==============
Kind      Cells Farthest placed cell   Distance (um)
========= ===== ====================== ==============
Flip-flop 123   (152.01, 71.95)        16.23
Inverter  246   (0.27, 89.78)          15.69
Buffer    123   (0.27, 71.95)          16.12
NAND2     246   (0.27, 161.32)         16.15
NOR2      246   (0.27, 161.32)         16.47
AOI22     123   (152.09, 125.69)       16.50
OAI22     123   (152.09, 125.69)       15.85
Tie-high  123   (110.97, 125.69)       15.85
Tie-low   123   (69.53, 107.59)        15.88
========= ===== ====================== ==============

The spares are 1.42% of the 103,892 placed logic cells. The layout was
built again from the committed files of commit 5ce8e01 in this session,
and its record run gave the figures of the previous record run of the same
files, figure for figure (``runs/signoff.csv``, commit 6fc9b97). The
following table compares it with layout 13 J.

============================== ================== ==================
Figure                         13 J (release 1.3) 14 A (release 1.4)
============================== ================== ==================
Setup, worst (SS)              +35.0 ps           +50.3 ps
Hold, worst (FF)               +11.3 ps           +10.8 ps
Power in the workload (TT)     49.74 mW           50.71 mW
Cell area                      14,481.7 um2       14,647.4 um2
Wire length                    639,097 um         649,882 um
Skew over every clk_core sink  37.1 ps            37.5 ps
Port registers from the mean   17.4 ps            12.4 ps
SLVT share                     16.1%              22.2%
Static drop, VDD / VSS         1.47 / 1.16%       1.21 / 1.40%
Scan flip-flops, chains        14,036, 17         14,159, 17
============================== ================== ==================

The sign-off command passed layout 14 A (29 checks, none failed) and every
own script passed on it (12 of 12). The SRAM clock pins lie +3.0 to
+12.5 ps from the register mean, and the clk_reg port registers, among them
the spare flip-flop of group 0, within 2.0 ps of theirs.

3 ECO 2 logic
=============

ECO 2 is a patch in ``eco/`` that make applies to a copy of the RTL, bench,
model, vectors and documents (``make eco2-src``). The copy's bench passed
its twelve runs with the halt cases, and its mutants and coverage run in
continuous integration. ``make eco2-logic`` compares the routed 1.4 netlist
with the synthesis of the copy, finds the six registers whose logic
changes, writes each cone in the spare kinds, proves it with z3 against the
patched synthesis, and maps every gate and flip-flop onto the nearest free
spare. It used 19 spares, as the following table gives.

=================================== ============= ======================= ============
Register                            Kind          Spare                   From the
                                                                          mean (um)
=================================== ============= ======================= ============
``u_intake.hit_ready_register``     AOI22, INV,   ``spare_033``           2.1 to 6.0
                                    NOR2
``u_reg_cdc.access_wdata[3]``       AOI22, FLOP   ``spare_022``           6.2 to 9.6
``reg_wdata[3]`` port buffer        BUF           ``spare_000_buffer_1``  2.0
``u_reg_cdc.held_wdata[3]``         NAND2, OAI22  ``spare_093``           14.9, 15.8
``u_reg_cdc.held_wdata[3]``         FLOP          ``spare_001_flop_1``    61.9
``u_regs.access_rdata[3]``          NOR2, 2 AOI22 ``spare_032``,          1.0 to 20.3
                                                  ``spare_031_aoi_1``
``u_regs.access_rdata[8]``          INV, NAND2,   ``spare_032``           3.5 to 5.8
                                    OAI22
``u_regs.halt_on_error``            2 NAND2,      ``spare_034``,          3.9 to 11.1
                                    OAI22, FLOP   ``spare_033``
=================================== ============= ======================= ============

The flip-flop of ``held_wdata[3]`` must be clocked by clk_reg, and only the
three groups at the register pins have such a flip-flop, so it lies 61.9 um
from the mean of its pins. The mapping proved the edited base equal to the
new netlist on 4096 patterns at its 14,777 registers and outputs as well.
``make eco2-logic-bad`` takes away the two buffers within 20 by 10 um of the
south-west corner and fails, since the nearest free buffer is then 27.1 um
from the pin (limit 12 um).

4 ECO 2 wiring
==============

The change list reconnects 60 pins of existing cells and names 16 new nets.
Each changed net must keep its 1.4 wiring and grow from it, cut and
extended on M1 to M4, and every other net must stay as it was. The router
therefore works in a scratch session in which every other net is special
wiring that it cannot move, the nets that gain a pin are joined from a pin
laid over their old metal on M2 to M4, and the new wiring is spliced into
the start's DEF (``scripts/eco2_wiring.py``, ``flow/eco2.tcl``). The
spliced layout is judged by the router's check against the start's 727
markers, and after the finish stage by that stage's check, which must stay
at the start's 0. Four attempts were made, as the following table gives.

===== ============================================== ====================================
Try   Change                                         New router markers
===== ============================================== ====================================
A     Branches cut where their metal stops touching  61 in the finish stage's check: 5
      the rest, joins spliced as routed              Open, 5 Tie, 33 DeadEnd, 8 Overlap,
                                                     3 Short, 7 Corner Spacing
B     Cuts and joins on the wires' centre lines, tie 6 in the router's check: 5 Corner
      nets of the used groups routed again           Spacing, 1 Short (VSS)
C     B with keep-outs in rounds, router iterations  Round 1: 6, round 2: 3, round 3: 0;
      capped at 20                                   then 1 DeadEnd in the finish stage
D     C with wires that end on nothing kept as       0 in both checks
      patches
===== ============================================== ====================================

In try A, Open, Tie and DeadEnd came from the cut: two parts were taken as
joined wherever their metal touched, so a wire between two vias whose
landings overlap was removed, and the router's check, which follows centre
lines, found the pin beyond it open. Overlap and Tie came from the joins:
the router may end a branch anywhere inside the old metal, so a branch
overlapped an old wire on its track or ended beside its end. Try B joins
parts only where a wire end or a via lies on another part's centre line,
moves each free end of a join onto the old wire's nearest end or track, and
routes the tie nets of the used groups again inside their group, because
the trunk of ``spare_093_high`` ran over the only access point of the freed
NAND2 input (3 shorts in try A). A check of every net of the start by the
same rule found no net split (3,047 nets).

The corner-spacing markers of try B were not in the scratch session's own
check: its router check found 3 shorts and no corner marker. The router
does not hold its new wires to the corner and end-of-line rules against
special wiring, and every other net is special wiring there. Try C turns
each new marker of the spliced layout into a routing keep-out on its layer,
30 nm round the marker, for the next round; the third round ended with no
new marker, with 9 keep-outs. The finish stage's check then found a dead
end on ``_050014_``: the cut had kept the M2 wire from the driver's via to
the removed via for the via landing's minimum area, and its far end met
nothing. Try D keeps such wires as patches of the same shape, which the
check does not follow. Try C's rounds and try D's splice are the committed
flow, and ``make eco2-wiring`` takes 850 to 900 s at eight threads.

5 Layout E2
===========

The wiring comparison with layout 14 A (``make eco2-wiring-check``) found
every clock net (1,056), the supply grid, every cell, every pin and every
net outside the change list as in 14 A. The changed nets were cut and
extended as the following table gives; on M5 and above nothing was cut or
added but the V4 via's M5 landing and its stub inside the ``reg_wdata[3]``
pin (3 shapes).

===== ================================ ===============================
Layer Added                            Cut
===== ================================ ===============================
M2    347 pieces, 157.104 um           135 pieces, 29.322 um
M3    410 pieces, 364.494 um           58 pieces, 7.452 um
M4    137 pieces, 190.950 um           1 piece, 1.692 um
M5    2 pieces, 0.048 um (in the pin)  none
V1    121 vias                         105 vias
V2    502 vias                         79 vias
V3    266 vias                         2 vias
V4    1 via                            none
===== ================================ ===============================

The per-layer XOR of the merged shapes of the two GDS, with the pin shapes
counted as metal, differs on M1, M2, M3, M4, V1, V2, V3 and V4 only; this
is the mask set of release 1.5. Drawn shapes alone, without the pins, also
differ on M5 (one shape of 0.0020 um2 inside the ``reg_wdata[3]`` pin), so
M5's merged mask is unchanged only because the pin's shape covers the
landing. The router's check found the start's 727 markers and no other, and
the finish stage's check none, as on 14 A. Each check of ``make
eco2-wiring-bad`` failed on its damaged input.

The sign-off rtl check compared the routed netlist with the patched RTL by
register name. The first record run of E2 named the inverted output of each
new flip-flop after its register (``u_regs.halt_on_error``), and the check
read that net as the register's value: it found ``halt_on_error``,
``held_wdata[3]``, ``hit_ready_register`` and ``access_rdata[3]`` differing,
while the equivalence check against the patched synthesis and the netlist
simulations passed. The spare flip-flops drive QN only, so the nets are now
named ``u_regs.halt_on_error_n``, ``u_reg_cdc.held_wdata_n[3]`` and
``u_reg_cdc.access_wdata_n[3]``; the rtl check alone then passed (7 of 7) on
a copy of E2 with the nets renamed, and the wiring was built again with the
names (the same wiring, figure for figure). The same run had no power
figure: the power check names its workload run, and the ECO's bench runs
carry the copy's vectors in their names (``test=workload,vectors=cases``),
so each configuration now names its own run.

6 Sign-off of both layouts
==========================

Both configurations were run whole with ``--record`` (``make signoff-run
RECORD=1``, six jobs). Layout 14 A gave SIGNOFF PASS (29 checks passed, none
failed; files of commit 5ce8e01, record commit 6fc9b97). Layout E2 (files of
commit ec51780, record commit 9f78cc0) passed 29 checks and failed one,
crossings: the ``held_wdata[3]`` flip-flop of the ECO is a spare named
``spare_001_flop_1`` whose output net now names the inverted value, so the
base's qualified entry for ``u_reg_cdc.held_wdata`` no longer named it. The
ECO's configuration lists it (commit 34ac414), and the crossings check alone
then passed on E2, 10 of 10 items. The main figures are given in the
following table, from the two record runs.

================================== ==================== ====================
Figure                             14 A                 E2
================================== ==================== ====================
Setup, worst (func, SS)            +50.3 ps             +50.2 ps
Hold, worst (FF)                   +10.8 ps             +10.1 ps
Shift setup, worst (SS)            +8.07 ns             +7.89 ns
clk_reg port registers from mean   2.0 ps               10.1 ps
clk_core port registers from mean  12.4 ps              12.3 ps
Worst slew (SS, limit 320 ps)      271 ps               301 ps
Power in the workload (TT)         50.71 mW             50.71 mW
Wire length                        649,882 um           650,556 um
Timed endpoints                    59,824               59,830
Frozen items, cells added/removed/ n/a                  15 of 15 unchanged;
resized/moved                                           0, 0, 0, 0
Faults caught                      8 of 8               13 of 13
rtl registers proved, rest random  13,577 of 14,171     13,574 of 14,173
================================== ==================== ====================

The worst shift setup of E2 ends at the new ``held_wdata[3]`` flip-flop, and
the worst slew of E2 is at ``spare_022_aoi_1`` pin B1, on the
``held_wdata[3]`` net that runs 88.7 um (half perimeter) from the spare
flip-flop at the register pins to the ``access_wdata[3]`` logic: 301 ps of
the 320 ps limit. The review of the plan had noted that a spare
flip-flop's output reaches that limit near 27 fF; this net stayed below it
without a buffer, with 19 ps to spare. The clk_reg port
registers include the spare flip-flops of the register strip, among them
the new one, 10.1 ps from the mean. Every own script passed on E2 (13 of
13, with the wiring comparison and ``eco2-views``). On E2 the spare check
reads the change list: the 19 used spares have left their ties, and the
farthest free AOI22, OAI22 and flip-flop lie 24.4, 26.4 and 22.5 um from
some placed cell, so a later change near groups 31 to 34 finds those kinds
farther than the base's 18 um.

The abstract of E2 first listed VDD and VSS ahead of the signal pins, so the
pin-order check and ``make eco2-views`` failed: the ECO's finish read the
spliced DEF, whose PINS section lists the supply pins first, while the flow
had created them last. The finish stage now reads the DEF with the supply
pins moved last (commit 2282236); on a copy of E2 the abstract then equalled
1.4's byte for byte, with the DEF and netlist unchanged.

7 DRC under further seeds
=========================

The drc check draws 74 of the die's 368 windows a run, and ``--seed``
draws others. It was run alone under further seeds, each with its own
output folder, on both layouts, as the following table gives. A marker in
one of the 15 rules that stock blocks also break is not judged.

====== ======== ======= ========== ======================================
Layout Seed     Windows Judged     Markers in stock rules (15 rules)
                        markers
====== ======== ======= ========== ======================================
14 A   the run  74      0          34,511
14 A   5        74      0          35,575
14 A   6        74      0          37,022
E2     the run  74      0          34,511
E2     5        74      0          35,575
E2     6        74      0          37,022
E2     7        74      0          34,902
E2     8        74      0          34,972
====== ======== ======= ========== ======================================

Every run passed the check (3 of 3 items), with no judged marker: three
draws on 14 A and five on E2. Seeds 5 and 6 gave the same counts on both
layouts, so the ECO's wiring added no marker even in the stock rules of
those windows. Each seed took 15 to 30 minutes at two or three jobs beside
other runs.

8 Release run
=============

One ``make signoff RELEASE=1`` ran on a clean checkout of commit 9f78cc0
with an empty build folder (eight threads, six sign-off jobs), then ``make
handoff``. It rebuilt layout 14 A, then ECO 2's copy, synthesis, logic and
wiring (three rounds again, no marker beyond 1.4's) and layout E2. The
routed DEF of both layouts and the netlist of E2 came out byte for byte as
in the working builds of the record runs. What the run printed is given in
the following table.

============================== ============================================
Step                           Result
============================== ============================================
Sign-off, temuco_dmm           SIGNOFF PASS with the release bars: 29
                               passed, record 17 of 17 figures within the
                               record run's (setup +50.3 ps, hold +10.8 ps,
                               power 50.71 mW)
Own scripts, 14 A              12 of 12 passed
ECO 2 layout                   ``eco2-finish`` passed
Sign-off, temuco_dmm_eco2      SIGNOFF PASS with the release bars: 30
                               passed, frozen 15 of 15 and goals 8 of 8
                               (0 cells added, removed, resized, moved),
                               record 17 of 17 within the record run's
                               (setup +50.2 ps, hold +10.1 ps, power
                               50.71 mW)
Own scripts, E2                14 of 14 passed, with the wiring
                               comparison, markers and XOR (mask set M1 to
                               M4, V1 to V4) and ``eco2-views`` (abstract
                               and chain table equal to 1.4's)
``make handoff``               Views of 14 A built within the run (inputs
                               unchanged); whole run 8,010 s
                               (``make signoff``: 29 steps passed, 0
                               failed)
============================== ============================================

Lines of the release run's output, base first, then the ECO:

::

   PASS  crossings    9 of 9 items passed, 178 s
   PASS  slack        42 of 42 items passed, 918 s
   PASS  rtl          7 of 7 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1445 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS temuco_dmm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  frozen       15 of 15 items passed, 279 s
   PASS  crossings    10 of 10 items passed, 356 s
   PASS  slack        42 of 42 items passed, 524 s
   PASS  rtl          7 of 7 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1685 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS temuco_dmm_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The checkout lay outside the folder that holds the lock, so the lock check
of both runs had nothing to compare (not applicable). The same files passed
it in both record runs, and ``signoff lock`` passed on the working copy
(0 of 30 locked files missing or changed), whose ``signoff/`` and ``rtl/``
equal those of commit 9f78cc0. The README's figures agree with the record
runs, which the release run repeated within the record's bounds.

9 Not checked, and weak points
==============================

- The probe that the plan asked for, the spare groups added by script to
  the placed 1.3 database with the structure, equivalence, crossings and
  timing checks run on it, has no record and was not run in this work; the
  command first met spare cells in the flow's own layout 14 A.
- The ECO's router session does not apply the corner and end-of-line rules
  against the held nets, which are special wiring there. The keep-out
  rounds and the router's checks of the spliced layout make up for it; a
  later ECO may need more rounds, and the step fails after five.
- The tie nets of the used groups were routed again, not cut. They carry
  no function, and they stay on M1 to M4 inside their groups.
- ``make eco2-wiring`` takes about 15 minutes and runs in ``make signoff``,
  not in continuous integration, which runs the ECO's copy, bench, mutants,
  coverage and vector check only.
- In the flow's view, with the test controls free, a path from
  ``test_mode`` to the new ``held_wdata[3]`` flip-flop misses the 943 ps
  crossing bound by 143.3 ps (runs table, E2). Both sign-off modes hold
  ``test_mode`` constant, so the path is not timed there; it was not
  repaired.
- The ``held_wdata[3]`` net has the worst slew of E2, 301 ps against the
  320 ps limit, and its flip-flop lies 61.9 um from the mean of its pins.
- After ECO 2 the farthest free AOI22, OAI22 and flip-flop lie 24.4, 26.4
  and 22.5 um from some placed cell, so a later change there pays a longer
  wire.
- The record run of E2 was made before the finish stage read the supply
  pins last; the DEF and netlist of E2 were the same before and after that
  change, byte for byte, and the release run built E2 with it.
- The drc check's windows are not named in its report, so the overlap of
  the draws is not known.
