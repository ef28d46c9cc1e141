=======
a0-w4-3
=======

The routed A0 of commit 1c711ce, with clock gates on the ingress parser's
walk slots and held scan, on the second freeze's outline.

The walk queue's six slots and the held half of the beat scan loaded through
flop enables that carried the stall, 3,495 of the 4,753 stall loads left on
enables. Each slot got six gates on its write select and four on its option
table's scan slot, and the held scan four on its push: 64 gates more, 161 in
all. The bench's twelve runs and the framing, lookup and drop_run tests pass.

====================================== ============ ============
Figure                                 a0-w4-2      a0-w4-3
====================================== ============ ============
Synthesized cells                      69,786       62,409
Cell area with scan flops (um2)        11,105       10,356
Utilization at the scan swap           50.06%       48.54%
Flops behind clock gates               5,296        9,728
Stall loads on flop enables            4,753        2,049
Setup after the clock tree             +25.5 ps     +24.9 ps
Setup at 943 ps, routed                +9.1 ps      +7.3 ps
Setup at 980 ps, routed                +46.1 ps     +44.3 ps
Hold at FF, routed                     +6.5 ps      +5.8 ps
Mean clock arrival, core_clk           269.1 ps     296.1 ps
Cells after routing                    84,613       78,446
SLVT share                             11.5%        5.1%
====================================== ============ ============

The gates removed the enable multiplexers from the slots' D paths, 7,377
cells in synthesis. The insertion delay rose by 27 ps behind the extra gate
level. Timing stayed within 2 ps. The starting utilization fell to 48.54%,
under the 49 to 51% of the own check, so the outline was set again at 50%
of this netlist (third RTL freeze, run a0-w4-4).

Macro inputs with a hold buffer, ``scripts/report_macro_hold.tcl``: 23 of
2,019, with the connection parameter RAM at 11 of 74 (14.9%) and the ICMP
staging RAM at 12 of 73 (16.4%). A probe of the parameter RAM at FF showed
its write data registers on leaves clocked 14 ps after the macro, with 3.9
ps of hold slack left without the buffer, against the routed removal margin
of 15 ps.
