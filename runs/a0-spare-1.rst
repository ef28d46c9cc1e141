==========
a0-spare-1
==========

Run a0-spare-1 is A0 of release 1.5: release 1.4's routed A0 (run a0-eco-2,
rebuilt by make byte for byte) with 87 groups of spare cells added by
``eco/spare_cells.tcl``. B0 is run b0-7, one timing round on it. The RTL is
that of release 1.4.

.. image:: a0-spare-1-cells.png

The picture (``make eco-picture``) shows the 1,827 spare cells in red and the
335 existing cells that their nets join in blue: the anchor registers of the
spare flops, the registers behind them, and the clock buffers of their
leaves.

Stage
=====

The stage cuts the core into 10 by 6 tiles and puts a group at the centroid
of each tile's standard cells, two in each of the 13 focus tiles with a
second half of standard cells, 70 in all. Seventeen more groups cover the
cells that the grid leaves further than 30 um from a spare of some kind,
mostly at the die edges and between macros. Each cell takes the nearest free
stretch, where only fill stood, that no M1 or M2 shape of the held routing
crosses; 161 cells found none within 12 um and took the stretch under the
fewest wires. The route held every wire but those of the nets that the stage
added or changed.

::

    ECO count of build/a0/final.odb against build/a0_credit/final.odb
    kind                              count expected
    cells added                        1827     1827
    cells removed                         0        0
    cells with another master             0        0
    cells moved                           0        0
    pins reconnected                     87       87
    nets added and routed               261        -
    nets rerouted                       257        -
    nets rerouted beside the edit         9        -
    clock nets rerouted                  77        -
    added cells driving nothing        1566        -

The 87 reconnected pins are the scan inputs of the registers behind the spare
flops. The 248 rerouted nets that the edit changed are those 87 scan nets, the
77 clock leaves and 84 scan enable nets that gained spare flops. The 77 clock
nets are all leaves that gained two or more spare flops; no other clock net
moved.

The first detailed route ended with 10 shorts on M2, at five places where
more nets than tracks crossed the pins of 8 spare cells (4 SDFHx1, 2 XNOR2x1,
2 XOR2x1), all under held wires:

::

    Violations left: 10 Short on M2.
      2 at ( 46.13 14.99 ) - ( 46.44 15.01 ): more nets than tracks
      2 at ( 232.32 108.65 ) - ( 232.63 108.67 ): more nets than tracks
      ...
      Cells under those on the low layers: 4 SDFHx1_ASAP7_75t_L, 2 XNOR2x1_ASAP7_75t_SL, 2 XOR2x1_ASAP7_75t_SL.
    route: round 1, 10 violations left, 865 held nets freed around them

The knot round freed the 865 held signal nets within 1 um of the shorts and
routed again with no violation. The router moved 9 of them (``_002267_``,
``_009893_``, ``_009993_``, ``_017578_``, ``_033496_``, ``_042548_``,
``_055330_``, ``_058182_`` and ``net1380``), which ``scripts/count_eco.tcl``
lists. No other untouched net moved.

Trials
======

Each trial ran the stage into a scratch folder and was read at the router's
extraction at 943 ps, where release 1.4's A0 stands at -30.8 ps (TNS
-224.5 ps) with +4.7 ps of hold.

================================== ====== ======= ========= ======= ===== ======
Trial                              Groups Under   Setup     TNS     Hold  Beside
                                          wires   (ps)      (ps)    (ps)
================================== ====== ======= ========= ======= ===== ======
legalized by the detailed placer   70     259     -31.3     -227.6  +3.8  23
clear sites only, reach to 24 um   70     0       -31.0     -229.7  +3.8  0
coverage groups, fewest wires      86     352     -31.2     -281.2  +3.8  27
clear sites to 12 um               87     161     -31.1     -221.8  +1.2  8
next register on the same leaf     87     161     -38.6     -883.8  +4.6  n/a
anchor output slack 100 ps         87     161     -31.1     -258.0  +4.1  n/a
nearest core leaf if none ungated  87     161     -31.1     -223.8  +4.7  n/a
clock tree leaves only (this run)  87     161     -31.1     -223.8  +4.7  9
================================== ====== ======= ========= ======= ===== ======

The first trials had groups of 19 cells (without AND3, AO21 and OA21, with
an AOI21), the later ones the plan's 21. What each step fixed:

- The detailed placer put 259 spare cells under held wires, whose pins then
  had no access point, and the knot rounds moved 23 untouched nets.
- With clear sites only, no untouched net moved, but a group's cells spread
  up to 24 um from its centre. The own check then found cells 34.5 to 42.1 um
  from the nearest spare of some kind, over the plan's 30 um, because both the
  spread and the corners of the tiles exceed the bound.
- The coverage groups keep every cell within 30 um (largest 28.9 um), and a
  clear site is now looked for up to 12 um.
- Behind a register on another leaf, the last spare flop's scan path kept
  1.2 ps of hold at FF (from spare_g057_flop_1 into u_payload.held_word[225],
  whose clock came 26 ps later). The anchor's successor must share its leaf.
- Fewer anchors then stood near some groups, and one far anchor,
  u_ingress.walk_field[2], drove 41 fF at a slew of 510 ps, which cost its
  path 7.8 ps. The anchor's output must have 100 ps of setup slack.
- With that rule, anchors on ungated leaves were up to 125 um away from a
  group. An anchor on any core leaf is now taken where no ungated one stands
  within 12 um.
- In the trial before the last, two spare flops hung on a macro clock chain
  net and reached 69.0 ps of clock slew at TT, over the 60 ps limit, and in
  the first sign-off of this change one spare flop reached 60.1 ps. The
  anchor must hang on a leaf of the clock tree. The worst spare flop clock
  slew is now 52.0 ps at TT.

Spare flops
===========

Of the 174 spare flops, 118 sit on ungated leaves and 56 behind clock gates.
Their clock arrival at SS lies within 10.7 ps of the mean of the other sinks
of their leaf. 68 of them arrive after the latest other sink of their leaf,
by up to 7.9 ps, because they are its furthest sinks, and one before the
earliest (``make spare-report``).
Two groups at the north edge, spare_g062 and spare_g063, found their nearest
anchor 98.0 and 82.6 um away, so their scan and clock wires are long; their
clock slew is 52.0 and 47.1 ps at TT. The 14 core_clk chains grew by 174
flops, from 1,012 to 1,027 flops each to 1,017 to 1,049.

B0
==

Release 1.4's two rounds were run on this A0. Round 1 (Vt swap, then sizing
to a 35 ps margin at 943 ps) resized 89 cells and moved 52, 104 distinct
cells. Round 2 then repaired 716 ends to the same margin and changed 7,880
cells, over the 5% budget, while round 1 alone meets 943 ps at sign-off. So
B0 is round 1 alone, and ``eco/round_2.tcl`` was taken out.

::

    touches of build/b0/round_1/final.odb against the A0 database build/a0/final.odb
    kind                round all rounds
    resized                89       89
    vt_swapped              0        0
    moved                  52       52
    distinct cells        104      104
    share               0.13%    0.13%
    spare cells             0        0

Sign-off
========

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
2826124 rebuilt the base from the RTL, releases 1.3 and 1.4's A0, this A0 and
B0, and ran both sign-offs and the own checks (4,406 s on 15 cores). It gave SIGNOFF
PASS for A0 (28 checks passed) and for B0 (28 passed). Every own check
passed, and each bad case failed as it must.

``signoff run --release`` then ran on the same databases, from commit
a0f0a86, which records these figures: SIGNOFF PASS for A0 (29 passed) and
for B0 (29 passed). The checkout held review row P8's row in
``signoff/pending``, the key of an own check. A0's first release run ran
beside B0's and a timing report, and the kernel stopped it for want of
memory after its equiv check; run again alone, it passed. The lock check did
not apply in that checkout, which had no locked limits beside it, and
``signoff run --only lock`` passed on both configurations in the project's
working copy.

==================================== ============== ============== ============== ============
Figure                               a0-eco-2       a0-spare-1     b0-6           b0-7
==================================== ============== ============== ============== ============
Verdict                              SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup at SS (980 ps A0, 943 ps B0)   +17.4 ps       +19.0 ps       +15.3 ps       +13.6 ps
Hold at FF                           +5.8 ps        +5.8 ps        +5.8 ps        +5.8 ps
Standard cells                       80,433         82,260         80,433         82,260
Registers                            14,997         15,171         14,997         15,171
Cell area                            12,110.4 um2   12,328.6 um2   12,113.5 um2   12,331.2 um2
Wire length                          883,651 um     889,191 um     883,986 um     889,364 um
Timed endpoints                      64,420         64,768         64,420         64,768
Workload power at TT                 130.4 mW       130.7 mW       133.9 mW       134.2 mW
Clock power at TT                    6.8 mW         6.9 mW                        7.2 mW
Static IR drop, VDD and VSS          2.01, 1.89%    2.02, 1.89%    2.07, 1.94%    2.07, 1.94%
Core clock skew at SS                66.3 ps        67.3 ps
SLVT share                           5.53%          7.21%          5.53%          7.21%
Port skew, core_clk at SS            8.9 ps         9.0 ps         8.9 ps         8.9 ps
B0 touches                                                         127 (2 rounds) 104 (1 round)
Mutants, all and control             27/30, 17/20   27/30, 17/20
Lines and branches covered           99.89, 99.51%  99.89, 99.51%
RTL match points left to random      78 of 47,477   81 of 47,564
==================================== ============== ============== ============== ============

Every figure that moved moved with the spare cells. The 1,827 cells add
218.2 um2, and their scan, clock and tie nets add 5,540 um of wire. The 174
spare flops add two timed ends each. The RTL match counts 87 more compare
points, all among the register next states (15,084 against 14,997 registers
of the RTL), and the spare flops are the netlist's only new registers. It
leaves 81 points to random cycles, 3 more than release 1.4: the 64 RAM
address inputs and 17 bits of u_icmp.body_sum and u_icmp.quote_length, which
no spare cell reaches, so the difference lies in the checker's search on the
changed netlist. The 1,479 spare gates are SLVT, so the SLVT share rose by 1.7 points. Workload
power rose by 0.3 mW, about the spare flops' clock power (277.2 uW in
``make spare-report``).

A0's worst path is release 1.4's, from s_axis_tkeep[4] into ready_q. It
gained 1.6 ps because two spare flops (spare_g005) joined the clock leaf of
ready_q, whose later clock gives an input path more time. The core_clk skew
rose by 1.0 ps: its latest sinks, in u_table_access.result_data, arrive
1.1 ps later (350.5 ps), and its earliest 0.1 ps later. No clock buffer was
changed, only the loads and wires of the 77 leaves that gained spare flops.
B0's worst path is release 1.4's, from the stall register into credit[10],
and lost 1.7 ps because B0 is now one round, where release 1.4 had a second
that repaired more ends. The worst clock slew at TT is a spare flop's,
spare_g062_flop_0 at 53.4 ps against 60 ps, at the far north-edge group.

Not checked
===========

- The sign-off's structure check finds nothing on the spare cells, so the
  configuration carries no allow entry for them: an entry that matches no
  finding fails the check.
- The frozen table of A0 keeps placement, ports, pins, pin order, outline and
  clock tree against release 1.4's A0, with the spare cells excepted. It does
  not keep logic, because the scan inputs of the 87 registers behind the
  spare flops changed.
- The clock arrival of the spare flops is reported, not held to a limit.
- The metal-only trial (``make metal-trial``) moved one input of
  spare_g005_and2_0, 17.0 um from credit[0], onto credit[0]'s output and
  routed both nets with every other wire held. The frozen check keeping
  base_layers, ports, pins and outline passed on it, and failed on the copy
  with the spare moved by one site. The trial was not signed off further: its
  timing, DRC and LVS were not run.
- Review row P8's weakness is real: ``tests/cases/review_threshold_slip_after.txt``
  leaves a 33-byte packet in 19 cycles, and ``make formal-threshold`` fails at
  step 7 on the slip after an admission and proves the threshold without it
  (k-induction, depth 12, 411 s, time-out 1,800 s). It stands in
  ``signoff/pending`` for the metal-only change.
