=======
a0-w4-2
=======

The routed A0 of commit d0b0c83: the descriptor queue fix for the drop_run
miss (review row C1) and an M2 global-routing adjustment of 0.3 in place of
0.4, on the second freeze's outline.

Drop run
========

``+test=drop_run`` replays the coverage build's traffic: 1,800 malformed
packets in runs of 100, each run followed by two forwarded packets. The
forwarded packets left 14 cycles after admission at first and one cycle later
about every 300 drops, up to 19, and then stayed at 19 over three copies of
the traffic:

::

    [1832] packet 100 out: first valid at 1830, 14 cycles, 3 beats to 1832
    [3485] packet 916 out: first valid at 3483, 17 cycles, 3 beats to 3485
    [5342] packet 1834 out: first valid at 5340, 19 cycles, 3 beats to 5342

A trace of the descriptor queue showed two or three descriptors waiting and
eight packets in flight, with admissions every second cycle, while the egress
credit read 12 to 15. The credit counted a dropped packet of exactly 32 bytes
as one cycle, where the connection stage takes a packet at most every second
cycle. The replayed traffic holds 31 such packets, and each left one cycle of
backlog that the credit did not see, until the in-flight bound of eight held
admission. Every packet is now counted for at least two cycles, and every
forwarded packet leaves in 14 cycles, over three copies of the traffic too.

Layout
======

========================================== ============ ============
Figure                                     a0-w4-1      a0-w4-2
========================================== ============ ============
Global route overflow after repair         5 tracks     0
Setup at 943 ps, global route              +13.0 ps     +14.8 ps
Setup at 943 ps, routed                    +22.4 ps     +9.1 ps
Setup at 980 ps, routed                    +59.4 ps     +46.1 ps
Hold at FF, routed                         +5.8 ps      +6.5 ps
Cells after routing                        84,099       84,613
Router violations after the clock ECO      0            10
Macro advance                              44.0 to 56.6 38.3 to 58.7
========================================== ============ ============

The M2 adjustment cleared the overflow. The clock ECO weakened the last
buffer of payload slice 0 from 59.5 ps ahead to 39.5 ps, one fixed step of
20 ps, which is what led to the clock ECO choosing among weaker masters by
timing (commit 1c711ce). The ten router violations, all at macro clock pins
and on the wide clock spine, were found only later, in the sign-off of run
a0-w4-4.
