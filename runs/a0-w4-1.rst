=======
a0-w4-1
=======

The RTL of the second freeze (WAYS = 4, stall clock gates, table-driven option
walk) through the whole flow at the fixed outline (``make route`` from
synthesis, commit cced879), the project's own checks (``make own-checks``) and
a whole sign-off with ``--record``. This is the routed A0 database, and B0 is
made from it (run b0-1).

Synthesis and floorplan
=======================

Synthesis gave 70,186 cells, 14,979 of them flops, with 20 macros. With scan
twins the cells take 11,104.1 um2 and the macros 13,565.4 um2, 50.06% of the
core of 280.80 x 175.50 um, which is now fixed in the flow settings. The macro
field is 200.24 um wide, zone 1 25.54 um and the east logic 38.30 um, and every
entry RAM stands under its key RAM.

Three RTL changes came after the first freeze, each with its review row:

=============================== ============================= ==============================
Change                          Before                        After
=============================== ============================= ==============================
WAYS (W1)                       2, 16 macros, 512 keys        4, 20 macros, 1,024 keys
Stall loads behind gates (W2)   1,845 of 8,847, 6 gates       5,296 of 10,049, 97 gates
Stall loads on flop enables     8,847                         4,753 (3,495 in the parser)
Stall to gate enables, SS       +319 ps (synthesis)           +544 ps (synthesis)
Walk loop depth (W3)            29 to 34 cells                19 cells
Walk, synthesis, 943 ps         +27.9 ps                      +156.1 ps
Walk, placed, 943 ps            -171.7 ps (a0-w2-8)           +83.7 ps
                                +30.8 ps (w4-trial)
SYNs behind 4 x 16-byte headers 19 to 21 cycles back to back  18
=============================== ============================= ==============================

The walk figures after placement are the worst slack into the walk's state
and select registers after placement repair, with placement parasitics.

Layout
======

::

    repair: setup repaired, worst slack 54.3 ps
    clock: trees built behind 97 clock gates, then below the trunk and the lite_clk port
    repair: after the tree, setup 32.5 ps, hold 10.0 ps
    clock: core_clk mean arrival 273.8 ps, 1074 port registers within 6.4 ps of it
    route: global route, setup 13.0 ps, hold -4.6 ps
    route: repaired on global wires, setup 13.0 ps, hold 10.0 ps
    repair: 103 hold buffers taken out before macro inputs, hold 6.4 ps, setup 22.7 ps
    finish: 943 ps extracted, setup 22.4 ps (TNS 0.0), hold 5.8 ps
    finish: 980 ps extracted, setup 59.4 ps (TNS 0.0), hold 5.8 ps
    finish: macro advance 44.0 to 56.6 ps
    finish: 84099 cells, 12479.6 um2, SLVT share 0.090

The routed A0 meets 943 ps on the router's extraction, so B0 needs only
margin from its ECO rounds. The worst endpoints at 943 ps lie in the parser's
walk queue and beat scan (``queue_option``, ``scan_held``), the connection
fields (``connection_partial``), a counter and the ICMP checksum, between +22.4
and +36 ps. The detailed router left no violation and no antenna fault.

.. image:: a0-w4-1.png

Overflow
========

Global routing ended 5 tracks over the adjusted capacity on 5 gcell edges, 4
on M2 and 1 on M4, all with free tracks: two in the corridor at x = 42 um,
one at x = 75 um near the corridor, and two at the west pin edges of the way
RAMs. A trial of the global-route stage alone with an M2 adjustment of 0.3 in
place of 0.4, on the same clock-tree database, ended with no overflow after
repair and +13.5 ps of setup. It was not carried through detailed routing,
because the sign-off of this run had to start, so the overflow stays open.

.. image:: a0-w4-1-congestion.png

The congestion map is the viewer's own global route of the stage's placement,
which read no overflow.

Own checks
==========

======================= ===================================== ========
Check                   Figure                                Verdict
======================= ===================================== ========
Starting utilization    50.06% of the fixed core              pass
SLVT share              9.03% of 84,099 cells                 pass
Clock means, SS         15.2 ps apart; core_clk skew 22.0 ps  pass
Clock means, FF         16.1 ps apart                         pass
Macro advance, SS       44.0 to 56.6 ps                       pass
Hold buffers at macros  11 of 2,019 (0.5%); parameter RAM     fail
                        6.8%, ICMP staging RAM 6.8%
Scan shift              16 chains, 14,979 flops               pass
Four-state run          no control output unknown             pass
Views and bad case      ports, sizes, corners agree           pass
Touch budget bad case   counter fails over 5%                 pass
======================= ===================================== ========

Every bad case failed as it must. The hold buffers in front of macros went
from 83 (5.0%, four macros over 5%) in run a0-w2-8 to 11 (0.5%, two macros
at 6.8%), after the clock ECO's routed margin was set from the measured
agreement of the router and sign-off (run w4-trials).

Sign-off
========

The whole sign-off ran with ``--record`` on commit 8f1c8e5, on the layout
above, in about 62 minutes with eight jobs:

::

    PASS  slack        36 of 36 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 3060 s
    PASS  drc          3 of 3 items passed, 3450 s
    FAIL  mutants      1 of 2 items passed, 3609 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  coverage     1 of 2 items passed, 1932 s
            error run: run test=commands of oakham_encap_tb does not pass: BENCH FAIL packet 3548
            (64 bytes, forward 79 bytes, header 15, user 18f05, bad 0) took 19 cycles to its first beat
    SIGNOFF FAIL oakham_encap (not signed off): 26 passed; failed: mutants; open: coverage

==================================== ==============
Figure                               Sign-off
==================================== ==============
Setup at 980 ps, SS                  +69.9 ps
Setup at 980 ps, TT and FF           +203.4, +271.1 ps
Hold, FF                             +5.0 ps
Port skew                            9.1 ps
IR drop                              2.09% VDD, 2.97% VSS
Power of the workload at TT          137.4 mW (106.5 in macros, 8.7 in the clock)
Mutants                              25 of 30, control 16 of 20
synth_cells                          70,166
==================================== ==============

The VSS drop peaks at the head buffer of the clock trunk, under the clock
port at the middle of the north edge, 0.03 points under the limit. The power
cannot be set beside run a0-w2-8's 119.6 mW as the gain of the clock gates,
since WAYS went from 2 to 4 at the same time and the macros alone take 106.5
mW here; no run of the gated RTL at WAYS = 2 was made.

The five surviving mutants are a bound compare in the beat scan
(``spans[e][8:0] < base + size`` stuck at 1), the gated clock of one
descriptor entry inverted, bit 11 of the MSS value of the MSS editor, the
egress order count (bit 1 stuck at 1) and the connection slip condition. The
last two are the survivors 13 and 15 of the earlier draw, argued equivalent
in the bench's report and still not proved. None was answered by a better
test in this session.

The coverage build's commands run fails on the packet that the drop_run
test replays, so the check gives no figure. The run was made before the
bench's framing, lookup and drop_run tests landed (commit 2ee5c6b and after).
