========
a0-w4-16
========

Run a0-w4-16 is A0 of release 1.7 as signed off: the RTL of release 1.7 laid
out by the whole flow at the outline of the third freeze, with the spare cells
added to its routed database by ``eco/spare_cells.tcl``. B0 is run b0-10, one
timing round on it. The RTL, the bench and every stage up to the detailed
route are those of run a0-w4-14, which failed its clock check on a spare flop
and its own macro hold report on the ICMP RAM. Run a0-w4-15 tried the first
fixes of both.

.. image:: a0-w4-16.png

Spare flop clock slew
=====================

In run a0-w4-14 the spare stage took one group at a time and gave its flops
the nearest free anchor on a core_clk leaf. Group g062 stands at the north
end of the macro field, among the management registers, and the nearest free
core leaf was 92 um away. That leaf is driven by a BUFx4f, and its route to
the flops left 101.6 ps of slew at TT on their clock pins and 67 to 70 ps on
the 20 registers of the leaf, against 60.

The stage now places every group first and then hooks the flops of all
groups to leaves, the nearest pair of group and leaf first. The distance runs
from the flops' midpoint to the nearest pin of the leaf, which is about the
wire that the route adds. lite_clk leaves serve as well as core_clk ones. A
leaf of port registers takes flops only within 12 um, since a group 52 um
away on one delayed the clock of the management port's write data registers
and left their input hold 1.7 ps at FF. A leaf whose driver is weaker than
x10 takes flops only within the 30 um spare distance, since a BUFx4 leaf 65 um
from its group gave 64.1 ps at TT where a BUFx12f leaf 83 um away gave 38 ps.
The trials on the way, each on a flow database and judged by the worst spare
flop clock slew at TT on the stage's own extraction:

============================================ ========== ==========
Spare stage                                  Stage's    Sign-off
============================================ ========== ==========
run a0-w4-14                                 87.9 ps    101.6 ps
both clocks' leaves                          47.3 ps    not run
all groups at once                           42.8 ps    not run
leaves of port registers left out            63.8 ps    not run
leaves of port registers within 12 um        58.5 ps    not run
distance from the flops to the leaf          50.9 ps    51.2 ps
the same on the flow of run a0-w4-15         64.1 ps    not run
leaves with weak drivers within 30 um        46.8 ps    not run
run a0-w4-16                                 45.6 ps    44.0 ps
============================================ ========== ==========

The first six rows ran on the flow database of run a0-w4-14, and the
sign-off of the sixth ran its clock check alone (16 of 16 items passed).
The second row left group g062 48 um from its leaf, because g050 had taken
the free leaf beside it, and the third left the management port 1.7 ps of
hold.

Of the 182 flops, 106 are on ungated core_clk leaves, 8 on lite_clk leaves
and 68 on gated ones. The farthest group is 66.5 um from its leaf, a BUFx12f
one.

Hold buffers at the ICMP RAM
============================

The clock ECO takes out a hold buffer in front of a macro input when the
input keeps its margin without it. With a margin of 15 ps, run a0-w4-14 kept
18 of the ICMP RAM's 73 inputs held (24.7% against the 5% of
``scripts/report_macro_hold.tcl``), all write data bits driven by registers
through one inverter. Without their buffers they had 9.3 to 20.5 ps of hold slack
at FF on the routed extraction, where the other inputs had 23 ps or more.

Run a0-w4-15 took the margin to 10 ps, the hold repair's own margin: 89
buffers came out in place of 77, and 7 inputs stayed held (9.6%). The pass
runs before the last macro step, which then took the ICMP RAM from 47.9 to
50.8 ps ahead and left those 7 inputs 10 to 17 ps without their buffers. The
clock ECO now runs the take-out once more after its last step, and routes
only the nets that it changes. In run a0-w4-16 it took out the 7 and left no violation, and the
macro advance stayed at 48.9 to 58.3 ps.

================================== ========= ========= =========
Figure                             a0-w4-14  a0-w4-15  a0-w4-16
================================== ========= ========= =========
hold buffers taken out             77        89        96
macro inputs held, all macros      19        7         0
ICMP RAM inputs held               18        7         0
flow setup at 943 ps               +10.9 ps  +3.1 ps   +3.1 ps
flow setup at 980 ps               +43.8 ps  +40.1 ps  +40.1 ps
flow hold at FF                    +3.9 ps   +3.8 ps   +3.8 ps
macro advance at SS                49.1 to   not       49.3 to
                                   58.0 ps   reported  58.8 ps
================================== ========= ========= =========

With every net routed again around the taken-out buffers, the flow's worst
path at 943 ps moved into the ingress parser's beat scan (+3.1 ps, from a
held beat into an option slot), and the B0 round takes it up.

Sign-off
========

One ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 PNR_THREADS=8``
ran in a clean checkout of commit e17d047 with the locked limits beside it,
after ``make route`` had built the flow there from an empty build folder. The
flow's netlist and every stage up to the detailed route came out byte for byte
equal to those of run a0-w4-14. From the A0 sign-off::

    PASS  clocks       16 of 16 items passed, 1550 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  ir           2 of 2 items passed, 1573 s
    SIGNOFF PASS oakham_encap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 round 1 (run b0-10) resized 78 cells, added 90 buffers and moved 28, and
swapped no Vt: 168 distinct cells, 0.20% of A0's 82,463, no spare among them.
From the B0 sign-off::

    PASS  slack        36 of 36 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 1312 s
    SIGNOFF PASS oakham_encap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0's worst setup path at 943 ps runs from the hit select's header length
register into the registered threshold slack (+36.5 ps). Its worst hold is a
write data input of the connection parameter RAM at FF (+7.3 ps), one of the
inputs whose hold buffer the clock ECO now takes out.

``make -k own-checks`` then passed every check, and every bad case failed as
it must: ``make reports`` finds no macro input behind a hold buffer, the scan
shift passes all 16 chains with the 182 spare flops, and ``make
equivalence-a0`` proves A0 against the RTL in both steps. The whole call took
61 minutes.

================================== ============== ==============
Figure                             a0-w4-16,      a0-w4-14,
                                   b0-10          b0-9
================================== ============== ==============
A0 setup at 980 ps, SS             +55.2 ps       +54.8 ps
A0 hold at FF                      +3.9 ps        +5.6 ps
clock slew at TT, worst pin        44.0 ps        101.6 ps
B0 setup at 943 ps, SS             +36.5 ps       +40.3 ps
B0 hold at FF                      +7.3 ps        +8.9 ps
B0 touches                         168 (0.20%)    412 (0.50%)
SLVT share, A0                     20.51%         20.52%
IR drop, A0, VDD and VSS           2.01, 1.88%    2.01, 1.88%
workload power at TT, A0           131.5 mW       131.6 mW
spare cells                        1,911          1,932
mutants, all and control           27/30, 17/20   27/30, 17/20
lines and branches covered         99.89, 99.52%  99.89, 99.52%
================================== ============== ==============

A0's worst hold is the management port's write data input at FF
(s_axil_wdata[4] into its register), +3.9 ps, as in run a0-w4-14, which had
+5.6 ps there.

Open and unchecked
==================

- Global routing ends as in run a0-w4-14, 2 tracks over the adjusted
  capacity on 2 gcell edges before repair and 1 after, all with free tracks.
  The detailed router leaves no violation.
- Review rows P11 and P13 stay listed misses, and ``make cases`` fails on
  both. Neither RTL changed here, so ``make cases``, ``make stress`` and the
  proofs were not run again.
- ``signoff run --release`` was not run: the release bar takes nothing open,
  and rows P11 and P13 and the global route stay in ``signoff/pending``.
