==========
a0-metal-1
==========

Run a0-metal-1 is A0 of release 1.6: release 1.5's routed A0 (run a0-spare-1,
rebuilt by make byte for byte) with the fix of review row P8 made in the metal
and via layers alone, through one spare OA21, by ``eco/threshold_slip.tcl``.
B0 is run b0-8, one timing round on it.

.. image:: a0-metal-1-spare.png

The picture (``make eco-picture``) shows the whole die with the 1,826 unused
spares in amber and, in the lower panel, the used spare, its four nets as
routed and the ten cells that they join.

Fault and fix
=============

The length threshold of a packet is loaded in the cycle of its admission and
assumes that the next cycle counts the credit down. When the readout waits for
an option walk in that next cycle, the packet taken two cycles later can leave
in 19 cycles: ``tests/cases/review_threshold_slip_after.txt`` takes its 33-byte
packet in cycle 477 and its first beat is valid in cycle 496 on release 1.5.
The rule of release 1.6 refuses a first beat in the cycle after such a slip, so
the next packet is judged one cycle later, against the credit that holds the
charge of the packet ahead. The case's packet is then taken in cycle 478 and
leaves in 18 cycles. In the RTL it is one term of ``first_allow``::

    assign first_allow = !allow_high && (slip ? allow_choice[1] && !charge_pending : allow_choice[0])
                         && in_flight_next < 4'(DEPTH);

``eco/threshold_slip.patch`` holds the change, so make still builds the base
from the RTL frozen for release 1.2 and releases 1.3 to 1.5 byte for byte
(checked by md5 of the DEFs of ``build/a0_claim``, ``build/a0_credit`` and
``build/a0_spare`` before and after a rebuild). Release 1.4's ECO now reads
the synthesis of release 1.4's RTL (``build/synth_credit``), which is the
same file as release 1.5's ``build/synth_eco``.

============================================ ============== ==============
Check on the RTL                             Release 1.5    Release 1.6
============================================ ============== ==============
review_threshold_slip_after.txt              19 cycles      18 cycles
``make cases``, 18 directed cases            2 fail         1 fails (P11)
``make stress``, 2,000 runs                  0 late         0 late
mean egress beats per 1,000 cycles           718.1          718.1
lowest egress beats per 1,000 cycles         611.4          611.4
sign-off bench: lookups, egress beats, kc    500, 1,000     500, 1,000
mutants, all and control                     27/30, 17/20   27/30, 17/20
lines and branches covered                   99.89, 99.51%  99.89, 99.51%
============================================ ============== ==============

``make formal-threshold`` proves the threshold with a slip after an
admission by k-induction (sby with smtbmc and Yices, depth 12, time-out
1,800 s, 221 s), and ``make formal`` the credit (486 s). Both now also prove
that at most two packets are uncorrected at once, which was an assumption:
the proof builds the header correction five moving cycles after a packet's
second or only beat, and takes that pipeline timing as given. Both bad cases
of ``make formal-threshold-bad`` fail on ``threshold_within_limit``, the new
one (the unit without the refusal) at step 7 with the trace of review row P8.

A review of the change by a reader who had only the requirements, the
specification and the changed RTL ran 3,900 random full-rate runs, late-walk
sweeps and 69,120 phase groups without a failure of the change. It found
review row P11, which release 1.5 has too: a walk wait that starts while the
readout is busy and ends after it has gone idle does not hold the credit in
the cycle in which its packet moves to the decide stage.
``tests/cases/review_walk_wait_straddle.txt`` leaves a 31-byte packet in 19
cycles, so ``make cases`` fails on it. It is listed in ``signoff/pending``.

Gates
=====

The term cannot go where the RTL has it, since the slip enters the merged
cone of ready_q at 14 gates. It goes on the claim term instead: the buffer
``cone_cell_2321`` carries claim_over's QN into the AND3 that passes the
ready of first beats, and the OA21 pulls its input low when a slip meets a
charge pending. A refused first beat and a claim hold both select the ready of
later beats, so the ready is the RTL's in every state. A SAT check of the D
cone of ready_q with the rewired pin, run once outside the flow, found no
difference, and the sign-off's equivalence check proves the whole netlist.

================== ======================== ======================================
Pin                Net                      Found by
================== ======================== ======================================
A1, slip low       net16423                 inverted copy of the slip gate
                                            remap16420 with the most setup slack
                                            (+7.0 ps at 943 ps)
A2, pending low    cone_net_179             OR2 of the QN of in_valid and
                                            in_first, the copy 1.8 um from the
                                            claim buffer (the other is 10.4 um)
B, claim low       claim_net_593            QN of u_ingress.claim_over
Y                  slip_first_open (new)    to cone_cell_2321/A
================== ======================== ======================================

The change needs one OA21 and no flop. The stage took spare_g005_oa21_0,
15.8 um from the centre of the four cells that it joins. The next OA21s were
18.5 um (g006) and 21.8 um (g015) away.

::

    stage: spare spare_g005_oa21_0, 15.8 um from the centre (130.4, 26.4) of the joined cells
    stage: spare_g005_oa21_0/A1 from spare_g005_low to net16423
    stage: spare_g005_oa21_0/A2 from spare_g005_low to cone_net_179
    stage: spare_g005_oa21_0/B from spare_g005_low to claim_net_593
    stage: spare_g005_oa21_0/Y and cone_cell_2321/A on the new net slip_first_open
    route: 83036 routed nets held, 0 left free over the changed cells
    report: 0 violations left by the detailed router

Stage
=====

::

    ECO count of build/a0/final.odb against build/a0_spare/final.odb
    kind                              count expected
    cells added                           0        0
    cells removed                         0        0
    cells with another master             0        0
    cells moved                           0        0
    pins reconnected                      5        5
    nets added and routed                 1        -
    nets rerouted                         4        -
    nets rerouted beside the edit         0        -
    clock nets rerouted                   0        -
    wire of the changed nets: 61.4 um before, 118.8 um after

The four rerouted nets are the three signals and the tie net
``spare_g005_low``, which lost three pins. The router moved no other net. The
sign-off's frozen check, keeping base_layers, ports, pins, pin order, outline
and clock tree against release 1.5's A0 with no exception, passed (6 of 6
items, 5 nets rerouted including the new one). ``make check-spares`` reads the
used-spare list, holds the other 1,826 spares to the plan and finds every
standard cell within 28.9 um of an unused spare of each kind (28.3 um for the
OA21, the same as before).

Paths
=====

``make eco-paths`` reads both databases at the router's extraction.

======================================= ================ ================
Through, at 943 ps (setup SS, hold FF)  a0-spare-1       a0-metal-1
======================================= ================ ================
net16423 (A1)                           +7.0, +164.6 ps  +1.1, +167.8 ps
cone_net_179 (A2)                       +359.2, +162.1   +217.8, +168.2
claim_net_593 (B)                       +407.7, +22.5    +350.2, +34.5
cone_cell_2321/A (Y)                    +407.7, +165.2   +115.0, +191.7
ready_q/D                               -19.4, +78.1     -19.3, +78.1
======================================= ================ ================

The nets gained 58.4 um of wire, about what the plan's estimate of 35 ps
takes for a spare 30 um away (60 um), although the spare stands 15.8 um from
the joined cells, because the route took out and redrew the whole of each
input net. On its worst path the OA21 takes 32.5 ps and the wire from
rebuffer16705 to cone_cell_2321/A 37.3 ps at SS. The added load slowed
rebuffer16705 by 4.3 ps, which took the worst path through net16423, into
later_credit[2], from +7.0 to +1.1 ps at 943 ps. At A0's 980 ps the worst path
through the spare's nets has +38.1 ps. New wire beside the credit's worst path
added coupling that cost it 1.4 ps at 943 ps (-31.0 to -32.4 ps, credit[3]
into credit[10]).

B0
==

The first run of round 1 on this A0 resized 97 cells and moved 51, and met
the 35 ps margin on the estimate but for one end (-1.1 ps). The route of the
changed nets then took the credit's worst path to -13.9 ps at the router's
extraction, and the B0 sign-off failed by 0.9 ps, from the stall register into
credit[10]. Round 1 now swaps Vt on the router's extraction after the route,
which keeps every footprint and wire. It swapped 3 cells, and the sign-off's
timing then read +7.2 ps.

::

    touches of build/b0/round_1/final.odb against the A0 database build/a0/final.odb
    kind                round all rounds
    resized                97       97
    vt_swapped              3        3
    moved                  51       51
    distinct cells        113      113
    share               0.14%    0.14%
    spare cells             0        0

Sign-off
========

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
56a4ba9, with the locked limits beside it, rebuilt the base from the RTL,
releases 1.3 to 1.5's A0, this A0 and B0, and ran both sign-offs and the own
checks in 3,885 s on 15 cores. It gave SIGNOFF PASS for A0 (29 checks passed)
and for B0 (29 passed). Every own check passed, and each bad case failed as
it must. The DEFs of releases 1.3, 1.4 and 1.5's A0 and of this A0 have the
same md5 as those of the working build. ``signoff run --release`` then ran on the same
databases from commit 6f30237, which records these figures, in a checkout
with the locked limits beside it: SIGNOFF PASS for A0 (30 passed) and for B0
(30 passed), the lock check applied and passed on both.

A0, then B0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 276 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oakham_encap: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 302 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oakham_encap_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

==================================== ============== ============== ============== ==============
Figure                               a0-spare-1     a0-metal-1     b0-7           b0-8
==================================== ============== ============== ============== ==============
Verdict                              SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup at SS (980 ps A0, 943 ps B0)   +19.0 ps       +19.9 ps       +13.6 ps       +7.2 ps
Hold at FF                           +5.8 ps        +5.8 ps        +5.8 ps        +5.8 ps
Standard cells                       82,260         82,260         82,260         82,260
Cell area                            12,328.6 um2   12,328.6 um2   12,331.2 um2   12,331.5 um2
Wire length                          889,191 um     889,248 um     889,364 um     889,530 um
Timed endpoints                      64,768         64,768         64,768         64,768
Workload power at TT                 130.7 mW       130.7 mW       134.2 mW       134.2 mW
Static IR drop, VDD and VSS          2.02, 1.89%    2.02, 1.89%    2.07, 1.94%    2.07, 1.94%
Port skew, core_clk at SS            9.0 ps         9.0 ps         8.9 ps         8.8 ps
SLVT share                           7.21%          7.21%          7.21%          7.21%
B0 touches                                                         104            113
Cells of this release's synthesis    63,060         62,666
RTL match points left to random      81 of 47,564   81 of 47,564
==================================== ============== ============== ============== ==============

A0's worst path is release 1.5's, from s_axis_tkeep[4] into ready_q, and
touches no changed net. Its cells and wires are the same, and it gained 0.9 ps
because the port's input arrival, which the constraints take from the mean
core_clk arrival, is 0.9 ps earlier. The wire length grew by the 57 um of the
changed nets. The synthesis of this release's RTL, the sign-off's reference,
has 394 cells fewer than release 1.5's, from the changed admission term; A0's
netlist is release 1.5's with one more net. B0's worst path is release 1.5's,
from the stall register into credit[10], and lost 6.4 ps, because the round's
route of the changed nets drew the credit's paths longer than in run b0-7
(section B0). The round touched 9 cells more, 3 of them by the Vt swap after
the route.

Not checked
===========

- The walk wait of review row P11 is not fixed.
- The header correction's timing of five moving cycles after the second beat,
  on which the two-packet bound now rests, is taken from the RTL and not
  proved.
- The SAT check of the ready_q cone was run once by hand and is not part of
  the flow.
