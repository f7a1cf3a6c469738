.. ============================================================================
.. 13_timing_models.rst     Timing models against flat timing, every port
.. ============================================================================

===================================================
Run 13: timing models against flat timing, by port
===================================================

Release 1.0 handed over one timing model for each corner and mode, written
with the block's clock tree propagated. Record 12 compared it with flat
timing on three port paths and found it optimistic on two. Here every port
of the models is compared with flat timing, the causes of the optimism are
removed, and each model is replaced by two, one for a top with ideal clocks
and one for a top after its clock tree. Both the release 1.0 models and the
new ones were compared on the routed files of layout 03 G (release 1.0), the
new ones written from them by the hand-off step of this flow.

1 Comparison
============

``make model-check`` runs ``scripts/model_vs_flat.py``, which times a top
holding one instance of the block in OpenSTA, once with the netlist and its
SPEF and once with the model. The top's ports have the block's port names,
and it reads the block's SDC view of the mode at them, so that the clocks,
uncertainties, budgets, the BUFx4 on every input and clock pin and the 6 fF
on every output are the block's own in both runs. With propagated clocks,
the port delays count from the clock arrival at the view's reference
register, measured in the flat run and used in both. Only the flat run reads
the block's derates, since the model holds them. For every port other than
the clocks it takes the slack of the worst path from an input or to an
output, for setup with the SS model and for hold with the FF model, and
fails on any port where the model gives more slack than the netlist.

Two traps of flat timing in OpenSTA had to be removed first.

- Read with ``read_spef -path u_dut`` alone, each net at a block port kept
  no wire, because it crosses the instance boundary: 1,269 drivers were
  reported partly unannotated, and clk_core lost its 6.8 fF of wire. The
  script writes those nets once more with the top's names and reads them at
  the top, after which no driver is partly unannotated.
- A clock gate whose test enable is held at 1 passes no rising edge, so in
  shift mode the reference register was clocked by the falling edge only.
  In shift mode the script holds the 14,033 scan flip-flops' SE pins at 1 in
  place of ``scan_en``, which leaves the clock gates' timing as it is.

Of the 1,297 ports compared, 1,244 are timed for setup and 1,242 for hold
(the resets have no hold check). ``scan_en`` and ``test_mode`` are constant
in both modes, and the 30 unread ``reg_wdata`` bits and the 21 constant
``l1_req_data`` bits are untimed in both runs.

2 Causes and fixes
==================

The release 1.0 models were read both ways. With ideal clocks, OpenSTA takes
the model's clock tree path off every check, while the block's registers
lie 282 to 313 ps after its clock pin at SS, so the output arcs read up to
75 ps optimistic for setup and the input arcs up to 33 ps for hold. With
propagated clocks, the outputs still read up to 28 ps optimistic for setup
and 18 ps for hold, and the resets 249 ps.

- Clock mode. Each corner and mode now has an ideal model, written with the
  block's clocks ideal (clock tree path zero), and a propagated one.
- Derates. The model generator applies the constraints' 5% derates to the
  setup and hold arcs but not to the clock-to-output arcs. The first ideal
  model gave ``tri_data[2]`` a delay of 246.26 ps where flat timing had
  258.59 ps, 1.05 times as much, and its outputs read 8.6 to 14.7 ps
  optimistic for setup at SS and 4.2 to 7.9 ps for hold at FF. Its inputs were within
  0.21 ps. The hand-off step now multiplies the late clock-to-output delays
  by 1.05 and the early ones by 0.95, which is exact because every cell and
  net of those paths, the clock tree included, carries that derate.
- Resets. Their bound ignores the clock latency, but the propagated
  generator takes the capturing register's latency off their arcs. The
  propagated model takes the reset arcs of the ideal one.
- Clock pin load. The ideal generator left the port net's wire off the clock
  pins' capacitance (2.26 fF in place of 9.05 fF on clk_core). It is added
  back for the top's clock tree.
- Port load. Both runs drive 6 fF, the block's own load, which in record 12
  made 42 ps of the output difference.

What remained in the propagated model came from its clock pin. The model
sees the BUFx4 load the pin with a lumped 9.05 fF and then a ramp of that
slew (32.8 ps), while flat timing sees it load the 6.8 fF wire to the root
buffer. The block's registers then sit about 2 ps later in the model, which
read 2.07 ps optimistic on a setup arc and 1.66 ps on an early
clock-to-output arc. With zero slew on the pin, the model and the netlist
agreed to 0.19 ps on the one setup path checked so.

The hand-off step therefore adds 1 ps to every setup and hold requirement
and to every late clock-to-output delay, and takes 1 ps off every early one,
for table interpolation, and 2 ps more in the propagated models for the
clock pin (``scripts/model_margin.py``, called by ``flow/views.tcl``).

3 Before and after
==================

The functional-mode results with ideal clocks are given in the following
table, in ps, as slack and as model less flat slack. The tightest flat path
is that of the group's lowest flat slack. The worst columns give the
largest difference over all ports of the group.

================= ===== ================ ======== ======== ======= ======== ====== ======= ======
Ports             Check Tightest flat    Flat     1.0      Diff    New      Diff   Worst   Worst
                        path                      model            model           1.0     new
================= ===== ================ ======== ======== ======= ======== ====== ======= ======
Hit request in    Setup hit_valid        +269.7   +267.9   -1.8    +268.7   -1.0   -1.5    -0.8
Hit request out   Setup hit_ready        +283.1   +351.4   +68.3   +282.1   -1.0   +68.3   -1.0
Output in         Setup tri_ready        +305.3   +208.7   -96.7   +304.3   -1.0   -96.7   -1.0
Output out        Setup tri_data[2]      +274.4   +340.4   +66.0   +273.4   -1.0   +72.0   -1.0
L1 request in     Setup l1_req_ready     +73.1    +76.7    +3.6    +72.1    -1.0   +3.6    -1.0
L1 request out    Setup l1_req_data[27]  +215.1   +273.0   +57.9   +214.0   -1.0   +58.4   -1.0
L1 response in    Setup l1_rsp_valid     +101.9   +87.5    -14.4   +95.7    -6.2   +13.0   -1.0
L1 response out   Setup l1_rsp_ready     +227.9   +300.0   +72.1   +226.7   -1.2   +72.1   -1.2
Register port in  Setup reg_req          +2,125.0 +2,119.5 -5.5    +2,123.6 -1.4   +3.7    -1.0
Register port out Setup reg_rdata[6]     +2,097.3 +2,114.4 +17.1   +2,096.3 -1.0   +17.1   -0.9
Scan in           Setup scan_in[3]       +246.4   +255.8   +9.3    +245.5   -1.0   +9.3    -0.9
Scan out          Setup scan_out[3]      +184.1   +252.9   +68.8   +183.1   -1.1   +75.3   -0.9
Resets            Setup rst_reg_n        +661.9   +907.4   +245.5  +655.7   -6.2   +245.5  -1.2
Hit request in    Hold  hit_data[23]     +43.4    +75.0    +31.6   +42.4    -1.0   +33.5   -0.9
Hit request out   Hold  hit_ready        +78.7    +92.9    +14.2   +77.8    -1.0   +14.2   -1.0
Output in         Hold  tri_ready        +47.0    +73.9    +26.9   +46.0    -1.0   +26.9   -1.0
Output out        Hold  tri_data[144]    +44.4    +58.3    +13.9   +43.4    -1.0   +23.9   -1.0
L1 request in     Hold  l1_req_ready     +70.2    +85.8    +15.5   +69.3    -1.0   +15.5   -1.0
L1 request out    Hold  l1_req_valid     +55.9    +72.6    +16.7   +54.9    -1.0   +19.4   -1.0
L1 response in    Hold  l1_rsp_data[241] +46.6    +70.0    +23.4   +45.6    -1.0   +27.5   -0.8
L1 response out   Hold  l1_rsp_ready     +72.9    +85.1    +12.2   +71.9    -1.0   +12.2   -1.0
Register port in  Hold  reg_addr[15]     +16.8    +21.2    +4.4    +15.8    -1.0   +4.5    -1.0
Register port out Hold  reg_rdata[22]    +68.7    +76.9    +8.2    +67.7    -1.0   +10.6   -0.9
Scan in           Hold  scan_in[6]       +53.0    +82.4    +29.4   +52.0    -1.0   +29.4   -0.9
Scan out          Hold  scan_out[10]     +97.2    +122.2   +25.0   +96.2    -1.1   +25.0   -1.0
================= ===== ================ ======== ======== ======= ======== ====== ======= ======

The functional-mode results with propagated clocks are given in the
following table in the same way.

================= ===== ================ ======== ======== ======= ======== ====== ======= ======
Ports             Check Tightest flat    Flat     1.0      Diff    New      Diff   Worst   Worst
                        path                      model            model           1.0     new
================= ===== ================ ======== ======== ======= ======== ====== ======= ======
Hit request in    Setup hit_valid        +231.4   +233.3   +1.9    +230.3   -1.1   +2.1    -0.9
Hit request out   Setup hit_ready        +275.6   +298.4   +22.8   +271.5   -4.1   +22.8   -4.1
Output in         Setup tri_ready        +172.1   +174.0   +1.9    +171.0   -1.1   +1.9    -1.1
Output out        Setup tri_data[2]      +262.3   +287.4   +25.0   +257.9   -4.4   +25.0   -4.0
L1 request in     Setup l1_req_ready     +40.3    +42.1    +1.8    +39.1    -1.2   +1.8    -1.2
L1 request out    Setup l1_req_data[27]  +197.2   +220.0   +22.8   +193.2   -4.0   +22.8   -3.9
L1 response in    Setup l1_rsp_valid     +56.3    +52.9    -3.4    +49.9    -6.4   +2.0    -1.0
L1 response out   Setup l1_rsp_ready     +225.5   +247.0   +21.5   +221.5   -4.0   +21.5   -4.0
Register port in  Setup reg_req          +2,113.5 +2,114.3 +0.8    +2,111.3 -2.2   +1.2    -1.8
Register port out Setup reg_rdata[6]     +2,091.6 +2,108.3 +16.7   +2,088.2 -3.3   +16.7   -3.3
Scan in           Setup scan_in[3]       +219.2   +221.1   +1.9    +218.1   -1.1   +2.0    -1.0
Scan out          Setup scan_out[3]      +172.5   +199.9   +27.4   +168.0   -4.4   +27.6   -3.6
Resets            Setup rst_reg_n        +666.2   +915.2   +249.0  +655.7   -10.6  +249.0  -1.2
Hit request in    Hold  hit_data[11]     +18.0    +16.7    -1.3    +13.7    -4.3   -1.2    -4.2
Hit request out   Hold  hit_ready        +84.0    +98.1    +14.1   +82.4    -1.6   +14.1   -1.6
Output in         Hold  tri_ready        +18.0    +16.7    -1.3    +13.7    -4.3   -1.3    -4.3
Output out        Hold  tri_data[35]     +46.3    +58.4    +12.1   +44.7    -1.6   +15.8   -1.4
L1 request in     Hold  l1_req_ready     +29.9    +28.5    -1.4    +25.5    -4.4   -1.4    -4.4
L1 request out    Hold  l1_req_valid     +64.7    +77.8    +13.1   +63.1    -1.6   +14.0   -1.4
L1 response in    Hold  l1_rsp_data[197] +12.7    +11.3    -1.3    +8.3     -4.3   -1.2    -4.2
L1 response out   Hold  l1_rsp_ready     +76.6    +90.3    +13.7   +75.0    -1.6   +13.7   -1.6
Register port in  Hold  reg_addr[6]      +12.1    +11.7    -0.4    +8.7     -3.4   -0.3    -3.3
Register port out Hold  reg_rdata[22]    +71.0    +78.2    +7.2    +68.8    -2.2   +9.2    -2.2
Scan in           Hold  scan_in[14]      +23.4    +22.1    -1.3    +19.1    -4.3   -0.3    -3.3
Scan out          Hold  scan_out[16]     +105.6   +114.7   +9.0    +103.4   -2.2   +17.6   -1.3
================= ===== ================ ======== ======== ======= ======== ====== ======= ======

Shift mode gave the same differences in every group but the scan and reset
ports, and there too no port of a new model was optimistic: the least
pessimistic port read -0.82 ps (ideal, SS setup), -0.79 ps (ideal, FF hold),
-0.93 ps (propagated, SS setup) and -1.34 ps (propagated, FF hold) in both
modes. In all, 7,080 ports of the eight release 1.0 comparisons gave more
slack than the netlist, and none of the new models' ports did. The check
failed on the release 1.0 models and on a new FF model with the hold
requirement of ``l1_rsp_data[181]`` lowered by 100 ps
(``make model-check-bad``), and passed on the new models.

4 Run times
===========

With three threads on the shared machine, each flat run took 185 to 214 s a
corner and mode, both clock modes included, and each model run 2 to 3 s. A
whole ``make model-check`` took 13 min 50 s, and 22 s when the flat results
of the same netlist, parasitics and SDC views were at hand. Each model view
took 15 to 22 s in the hand-off step, the twelve about four minutes.

5 Not checked
=============

- The layout of this release was not compared; only layout 03 G was.
- The TT models, hold at SS and setup at FF were not compared.
- Only the BUFx4 driver and the 6 fF load were tried. The propagated
  model's clock pin error grows with the slew at the pin, and the 2 ps
  margin covers a pin driven as strongly as by a BUFx4.
- The models' minimum periods, pulse widths and clock tree paths were not
  compared. The models still leave out the clock-to-clock bounds inside the
  block.
- The flat reference is OpenSTA with the two changes of section 1, not the
  sign-off command.
