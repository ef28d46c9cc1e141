========
a0-w4-18
========

Run a0-w4-18 is A0 of release 1.8 as signed off: the RTL of release 1.8 laid
out by the whole flow at the outline of the third freeze, with the spare cells
added to its routed database by ``eco/spare_cells.tcl``. B0 is run b0-12, one
timing round on it. Run a0-w4-17 laid out the same RTL with the clock ECO of
release 1.7. It passed both sign-offs (B0 as run b0-11) and failed the
project's macro hold report.

.. image:: a0-w4-18.png

Drop rate
=========

Release 1.7 took back-to-back drops of 61 to 64 bytes in gaps of 2, 3 and 2
cycles (432.4 first beats per 1,000 cycles). Such a packet is charged four
cycles, the beats of its length behind a 36-byte header, and its readout
holds the egress for two. The credit must hold it as a possible four-beat
forward until its header correction lands, and that correction came with the
descriptor, six cycles after admission. When the next first beat is offered,
the three packets ahead are still uncorrected, and as forwards they would
start it in 19 cycles, so every third offer was refused.

A miss or a malformed packet needs no entry to be known as a drop. The hit
select now passes the credit a drop flag and the inner length from its
registered compare (``drop_valid``, ``drop_inner``), and the descriptor queue
corrects the drop in that cycle, one before its descriptor. A hit is still
corrected from its descriptor, which carries the header length. The two never
land in one cycle, because two keys are at least two cycles apart and the
drop's correction comes one cycle earlier than the hit's. The correction of
the oldest packet then lands in the cycle after the admission of the packet
two behind it, where the length threshold takes it as its gain, and every
offer is taken:

=============================== ============ ============
Drops, back to back             Release 1.7  Release 1.8
=============================== ============ ============
20 to 32 bytes (one beat)       500.0        500.0
61 to 64 bytes                  432.4        500.0
65 to 96 bytes (three beats)    333.3        333.3
97 to 128 bytes (four beats)    250.0        250.0
=============================== ============ ============

The rates are first beats per 1,000 cycles of ``+test=drop_rate``, which now
runs behind the counters run of the sign-off: 37 runs of 24 drops of both
families and IHL 4, timed to one first beat every max(2, readout beats)
cycles. On release 1.7 the counters run fails on the 13 runs of 61 to 64
bytes. On release 1.8 all twelve runs of the bench pass, ``make stress``
passes 2,000 random full-rate runs with no late packet and no failed offer
(718.3 egress beats per 1,000 cycles on the mean, 718.2 on release 1.7), and ``make
cases`` passes every case but ``review_walk_wait_straddle.txt`` (review row
P11, 19 cycles as before).

Proofs
======

The credit proof models each correction in its own cycle: four cycles after
the key for a drop, five for a hit. It also takes a one-beat packet's key one
cycle after the admission, where the parser has it. The earlier harness
started that packet's correction in the admission cycle, a timing that the
RTL never has. A two-beat packet whose second beat follows at once covers the
real timing in either harness.

In the first run of ``make formal`` the induction failed on an invariant that
was not inductive alone (a one-beat packet waiting for its key is the packet
just admitted), which was added. The next run passed its basecase in about 5
minutes and gave no answer on the induction within the 1,800 s time-out, and
a run at depth 4 gave none in 25 minutes. With the logic synthesized before it
reaches the solver (``smtbmc --syn yices``), the same harness proves the
credit in 105 s and the threshold in 142 s. Every cover trace is reached, among
them a new one of a drop corrected with two packets open. The five bad units
of ``make formal-bad`` and ``make formal-threshold-bad`` still fail on their
assertions (credit_above_finish at steps 8 and 9, threshold_within_limit at
steps 7, 8 and 10).

Review
======

A review of the change by a reader who had only the requirements, the
specification and the changed RTL found the proof's time-out above and a
sentence of the specification that promised the drop rate to oversized drops
too. An oversized drop is a hit and is corrected as a forward, so 64-byte
ones run at one first beat every four cycles behind a 36-byte header and
every three behind a 10-byte one. The sentence now names misses and malformed
packets, and review row P9 gives the rates. The review found no late packet
or failed offer in 4,000 random full-rate runs and 860 replays of drop-heavy
mixes, length claims, pauses and one-beat packets. It counted 24,104 drop
corrections in 80 of them, among them 853 that met a length mismatch bound,
1,892 held by a stall and 6,744 in the cycle after an admission. It also
noted that the ``compare_malformed`` term of ``drop_valid`` is implied, since
a malformed packet reads no way and the compare then holds no match.

Timing
======

The new path runs from the way match registers through the hit select's OR
into the credit, and the review measured about 90 ps of slack on it at
943 ps on the placed design.
The worst placed path runs from the hit select's header length register into
the registered threshold slack (+27.3 ps at 943 ps, +64.3 ps at 980 ps), and
the same path is the worst of the A0 sign-off.

Hold buffers at the ICMP RAM
============================

In run a0-w4-17 the clock ECO took out 116 hold buffers before macro inputs
at its margin of 10 ps, and kept 4 of the ICMP RAM's 73 write data inputs
held (5.5%, against the 5% of ``scripts/report_macro_hold.tcl``). On the
routed extraction they had 5.8 to 9.8 ps of hold slack at FF without their
buffers:

========== ========= ============= ==============
Input      Buffer    Hold with it  Without it
========== ========= ============= ==============
wd_in[0]   BUFx2     27.4 ps       9.2 ps
wd_in[17]  BUFx4     30.4 ps       9.8 ps
wd_in[42]  BUFx4     29.5 ps       7.1 ps
wd_in[57]  BUFx4     26.9 ps       5.8 ps
========== ========= ============= ==============

The router's hold agrees with sign-off's within about 1 ps, so the margin is
now 5 ps. Run a0-w4-18 took out 120 buffers, kept no macro input held, and
every layout report passes. The flow's netlist and every stage up to the
detailed route are byte for byte those of run a0-w4-17.

Sign-off
========

One ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 PNR_THREADS=8``
ran in a clean checkout of commit cf30277 with the locked limits beside it,
after ``make route`` had built the flow there from an empty build folder.
From the A0 sign-off::

    PASS  slack        36 of 36 items passed, 327 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  clocks       16 of 16 items passed, 1315 s
    SIGNOFF PASS oakham_encap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 round 1 (run b0-12) resized 13 cells and added 46 buffers, all in its hold
repair, and moved or swapped none: 59 distinct cells, 0.07% of A0's 82,136, no spare
among them. From the B0 sign-off::

    PASS  slack        36 of 36 items passed, 367 s
    PASS  clocks       16 of 16 items passed, 1301 s
    SIGNOFF PASS oakham_encap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A0's worst hold is an ingress data input into its register at FF
(s_axis_tdata[211]), +1.8 ps, +2.7 ps in run a0-w4-17. B0's worst hold is a
write data input of the connection parameter RAM at FF (+7.5 ps). B0's worst
setup path is A0's, from the header length register into the threshold
slack (+15.7 ps at 943 ps). The round's setup repair found 59 endpoints
below its margin and improved none of them (6.9 ps on the router's extraction
before and after), so B0 keeps the setup of A0's layout. The round of
release 1.7 resized 78 cells and moved 28 there and reached +36.5 ps.

``make -k own-checks`` then passed every check, and every bad case failed as
it must. ``make reports`` finds no macro input behind a hold buffer and every
macro 44.2 to 56.6 ps ahead at SS, the scan shift passes all 16 chains with
their 15,300 flops, the 180 spare flops among them, and ``make
equivalence-a0`` proves A0 against the RTL in both steps. The route and the
whole call took 60 minutes.

================================== ============== ============== ==============
Figure                             a0-w4-18,      a0-w4-17,      a0-w4-16,
                                   b0-12          b0-11          b0-10
================================== ============== ============== ==============
cells counted by the sign-off      64,390         64,390         64,678
A0 setup at 980 ps, SS             +53.0 ps       +53.0 ps       +55.2 ps
A0 hold at FF                      +1.8 ps        +2.7 ps        +3.9 ps
clock slew at TT, worst pin        49.7 ps        49.8 ps        44.0 ps
macro inputs held                  0              4              0
B0 setup at 943 ps, SS             +15.7 ps       +16.4 ps       +36.5 ps
B0 hold at FF                      +7.5 ps        +7.6 ps        +7.3 ps
B0 touches                         59 (0.07%)     59 (0.07%)     168 (0.20%)
SLVT share, A0                     20.32%         20.32%         20.51%
IR drop, A0, VDD and VSS           2.02, 1.88%    2.02, 1.88%    2.01, 1.88%
workload power at TT, A0           131.5 mW       131.5 mW       131.5 mW
spare cells                        1,890          1,890          1,911
global route overflow, after       5 tracks       5 tracks       1 track
repair
================================== ============== ============== ==============

Global routing leaves 6 gcell edges over the adjusted capacity before repair
and 5 after, one track each and all with free tracks, in the ingress parser's
cells near (40, 51) um, where release 1.7 left 2 and 1. The detailed router
leaves no violation. ``signoff run --release`` was not run.
