========
a0-w4-14
========

Run a0-w4-14 is A0 of release 1.7: the RTL of commit c58af5e laid out by the
whole flow at the outline of the third freeze, with the spare cells added to
its routed database by ``eco/spare_cells.tcl``. B0 is run b0-9, one timing
round on it. Runs a0-w4-9 to a0-w4-13 led up to it, and each found a fault of
the flow or the bench that the next one fixes.

.. image:: a0-w4-14.png

Fixes of the RTL
================

Release 1.6 had four defects, each now covered by a test of the bench that
fails on release 1.6 and passes on release 1.7 (review rows P12 to P15):

============================== ========================= ========================
Test                           Release 1.6               Release 1.7
============================== ========================= ========================
``icmp_config``, behind icmp   27 of 192 replies faulty  0 of 192
``header_pause``, behind mss   63 of 150 SYNs late       0, all in 14 cycles
``pause_stall``, behind        96 packets over 18        0, worst 18 counted
egress_wait                    counted cycles            cycles
``drop_rate``, in make cases   gaps 3, 3, 2 (381 / kc)   gaps 2, 2, 3 (432.4 / kc)
============================== ========================= ========================

The ICMP builder now takes TTL and the source address when it takes the first
beat. The option walk goes without the next beat when no option that it could
still take needs it, and finishes when it lands at or past the option end. The
source pause is held through stall cycles.

The length threshold now takes the header correction of the admission cycle
and that of the next cycle (the gain, no more than the credit stands above the
later credit). Drops of 61 to 64 bytes are charged four cycles and cost two,
and their correction lands six cycles after admission. Until then the credit
must treat each as a possible four-beat forward, and three of those two cycles
apart would make the next packet late, so no rule that keeps the latency limit
for every packet takes them at 500 per 1,000 cycles. A cycle model of the
admission that lets a first beat in whenever the worst case of the packets not
yet corrected allows it gives three first beats in seven cycles, which is what
the RTL now does. ``make formal`` and ``make formal-threshold`` prove the
credit and the threshold with the gain by k-induction, and a bad case with the
gain not held to the later credit fails on ``threshold_within_limit`` at step
10. The rate stays a listed miss (review row P13).

======================================== ============== ==============
Check on the RTL                         Release 1.6    Release 1.7
======================================== ============== ==============
``make stress``, 2,000 runs              0 late         0 late
mean egress beats per 1,000 cycles       718.1          718.2
``make cases``, 19 entries               1 fails (P11)  2 fail (P11, P13)
``make formal``, prove                   486 s          637 s
``make formal-threshold``, prove         221 s          237 s
sign-off bench: lookups, egress beats    500, 1,000     500, 1,000
======================================== ============== ==============

Runs of the release
===================

================ ========= ==================================================
Run              Commit    What it found
================ ========= ==================================================
a0-w4-9          61a7724   The flow met timing (+36.7 ps at 980 ps, +14.5 ps
                           at 943 ps, router's extraction). Its one-call
                           sign-off failed in bench, coverage, mutants and
                           gatesim: the sign-off's simulator build failed two
                           new tests (a null handle in the paired egress ready
                           of pause_stall, and the ICMP sweep missing a write
                           cycle). The bench now tests the handle first and
                           aims each write of the sweep.
a0-w4-10         7dee566   The walk's new landing compares added the beat's
                           position to a landing from the option select and
                           fed the step's enable: -55.5 ps at 943 ps from
                           option_select to result_old_mss. The landing is
                           now compared with the option end counted from the
                           beat (commit 9b707b6). A spare flop under another
                           leaf's clock wire kept a short through five route
                           rounds; no spare now stands under a clock wire.
a0-w4-11         be931ff   A0 sign-off failed slew: a level-2 net of the
                           scan_en tree spanned the die (535 um) and left
                           365 ps at its far buffers against 320. The levels
                           above the leaves are now grouped by halving their
                           spread.
a0-w4-12         ca08112   The clock tree report failed: two payload slices
                           61.1 and 60.4 ps ahead of their registers against
                           40 to 60, moved there by the last full reroute of
                           the clock ECO. The advance is now measured again
                           after the last route and stepped, and the full
                           reroute keeps clock wires (with them rerouted, a
                           trial on this database spread the advance to 41.7
                           to 68.7 ps).
a0-w4-13         b8cdbbe   The A0 sign-off failed its clock check: two far
                           spare groups had put their flops on one leaf,
                           which drew 168 um of wire and 86 ps of clock slew
                           at TT against 60. A leaf now takes the flops of
                           one group only. Every other check of the A0
                           sign-off passed.
a0-w4-14         c58af5e   This release's A0: the A0 of run a0-w4-13
                           rebuilt from the same routed database with the
                           new rule. Group g062 then took a leaf of its own
                           farther away, and its flops saw 101.6 ps of clock
                           slew at TT, so the A0 sign-off fails the clock
                           check again.
================ ========= ==================================================

Sign-off
========

The flow and run a0-w4-13 come from one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of commit b8cdbbe with the
locked limits beside it. In that checkout, at commit c58af5e, ``make a0``
rebuilt A0, ``make b0`` ran the round, both sign-offs ran with ``--record``
and then ``make -k own-checks``. The first B0 sign-off, run beside the A0
one, was killed when the machine ran out of memory and was run again alone.
From the A0 sign-off::

    FAIL  clocks       14 of 16 items passed, 1802 s
            fail slew/func/TT: 101.6 ps (at most 60), spare_g062_flop_0/CLK; 22 of 15304 pins over
    SIGNOFF FAIL oakham_encap (not signed off): 28 passed; failed: clocks

The B0 sign-off gives the same failure and passes every other check::

    FAIL  clocks       14 of 16 items passed, 1473 s
            fail slew/func/TT: 101.6 ps (at most 60), spare_g062_flop_0/CLK; 22 of 15304 pins over
    SIGNOFF FAIL oakham_encap_b0 (not signed off): 28 passed; failed: clocks

``make -k own-checks`` passed every check and every bad case failed as it
must, but for ``make reports``, which fails on the hold buffers in front of
the ICMP RAM (below).

================================== ============== ==============
Figure                             a0-w4-14, b0-9 release 1.6
================================== ============== ==============
A0 setup at 980 ps, SS             +54.8 ps       +19.9 ps
A0 hold at FF                      +5.6 ps        +5.8 ps
B0 setup at 943 ps, SS             +40.3 ps       +7.2 ps
B0 touches                         412 (0.50%)    113 (0.14%)
SLVT share, A0                     20.52%         7.21%
IR drop, A0, VDD and VSS           2.01, 1.88%    2.02, 1.89%
workload power at TT, A0           131.6 mW       130.7 mW
synth_cells                        64,678         62,666
spare cells                        1,932          1,827
mutants, all and control           27/30, 17/20   27/30, 17/20
lines and branches covered         99.89, 99.52%  99.89, 99.51%
================================== ============== ==============

Open and unchecked
==================

- The ICMP staging RAM has 18 of its 73 inputs behind hold buffers (24.7%,
  all write data bits), against the 5% that ``scripts/report_macro_hold.tcl``
  holds each macro to, so ``make reports`` fails and with it the own checks
  of ``make signoff``. The bits are header bytes, which now come from the TTL
  and source registers that the ICMP builder captures, and the clock ECO kept
  their hold buffers because the routed hold margin at FF was short without
  them. The sign-off's hold check passes. Release 1.6 had 2 such inputs.
- Global routing ended 2 tracks over the adjusted capacity on 2 gcell edges
  before repair and 1 after, all with free tracks, in the ingress parser's
  cells at x 33 to 42 um and y 55 to 61 um. The detailed router left no
  violation.
- Review rows P11 and P13 stay listed misses, and ``make cases`` fails on
  both.
- The A0 sign-off fails its clock check on the spare flops of group g062
  (above), so the release is not signed off. Capping the distance from a
  group to its anchor, or placing a far group's flops beside the anchor, is
  the next thing to try.
- ``signoff run --release`` was not run on this release.
