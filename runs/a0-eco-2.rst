========
a0-eco-2
========

Run a0-eco-2 is A0 of release 1.4: release 1.3's routed A0 (run a0-eco-1,
rebuilt by make byte for byte) with the egress credit's cone replaced by the
functional ECO ``eco/egress_credit.tcl``. B0 is run b0-6, two timing rounds on
it. The causes of review row P5 are traced in ``credit-causes.rst``.

Change
======

The credit keeps a later credit, the finish time of the packets behind the
oldest uncorrected one, and a header correction never takes the credit below
it. A review of the change (rows P7 to P10) found two older faults of the same
admission logic, which were fixed in the same RTL change: a first beat waits
while the option walk holds two earlier packets, not three, and the threshold
of the packet two behind counts the cycle of its admission. Last, both next
counts are formed ahead of the slip, which picks one of them at the end,
because the slip entered the arithmetic at its first step and B0 missed 943 ps
by 19.9 ps on that path. The unit was proved equal to the commit before that
restructuring (Yosys equiv_induct, 2,297 points).

Bench and stress
================

The bench's admission check holds, at the ports and in every cycle in which
s_axis_tready is offered for a first beat, that every forwarded packet
admitted before it leaves within 17 cycles. The random runs now end with the
P5 mixes. ``make stress`` runs 2,000 random full-rate runs of 300 packets,
seeds 1 to 2,000 (tests/stress.tcl):

==================================== ================== ==================
2,000 runs, seeds 1 to 2,000         Release 1.3 RTL    Release 1.4 RTL
==================================== ================== ==================
runs with a packet over 18 cycles    4 (36 packets)     0
runs with a failed offer             5 (45 of 599,850)  0 (of 600,017)
egress beats per 1,000 cycles        mean 718.2,        mean 718.1,
                                     lowest 611.8       lowest 611.4
egress packets per 1,000 cycles      mean 166.0         mean 165.9
==================================== ================== ==================

Seed 1175 fails the admission check on release 1.3 with no packet late, which
the end-to-end latency alone does not see. On release 1.3's RTL the sign-off's
random runs fail (4 packets over the limit and 8 failed offers in each), and
so do ``tests/cases/claim_true_length_late.txt``,
``claim_true_length_above_base.txt``, ``review_walk_late_syn.txt`` and
``review_threshold_slip.txt``. On the change every one of them passes, with
the 12 runs of the sign-off's bench, 12 further runs and every directed case.
The workload keeps 500 lookups and 1,000 egress beats per 1,000 cycles. The
rate cost of the change is 0.1 beat per 1,000 cycles on the mean of the
stress runs; the walk gate costs up to 14.5 beats in SYN-heavy mixes of the
review.

ECO
===

The ECO reads the changed RTL's synthesis (63,080 cells), takes the fan-in of
the D pins of the credit, later_credit, uncorrected, threshold and ready_q
registers (1,119 cells, 333 inputs), and removes the 471 cells that only the
old cone used in release 1.3's A0. It adds the 15 new registers on the credit
registers' leaf, behind credit[0] in scan chain 2, and 344 buffers that give
the cone's loads of each outside signal a net of their own. Repair on
estimated wires took the cone from -398.0 ps to -27.2 ps at 943 ps; after the
route and a Vt swap of 4 base cells it stood at -30.8 ps on the router's
extraction, and A0 is signed off at 980 ps.

::

    ECO count of build/a0/final.odb against build/a0_claim/final.odb
    kind                              count expected
    cells added                        1971     1971
    cells removed                       471      471
    cells with another master             4        4
    cells moved                           0        0
    pins reconnected                     32       32
    nets added and routed              1974        -
    nets rerouted                      2023        -
    nets rerouted beside the edit      1692        -
    clock nets rerouted                  35        -
    added cells driving nothing           4        -

The four cells that drive nothing are full adders of the cone whose second
output only fed logic outside the cone in the synthesis; each drives the
cone with its other output. The 32 reconnected pins are the D pins of the 13
credit, 17 threshold and one ready_q registers and one scan input.

The router moved 1,692 nets beside the edit and 35 clock nets. With every
untouched wire held (run eco-route-1) it moved 558 and one clock net, but
the port path into ready_q lost 22 ps and ended at -40.5 ps at 943 ps, about
-3.5 ps at A0's 980 ps, and double spacing on the late nets did not close the
route (13,393, 1,452 and 283 violations at thresholds of 35, 0 and -25 ps).
So this ECO routes with every wire free, and ``eco/settings.tcl`` says why.

Paths through the change, on the router's extraction (``make eco-paths``,
setup at SS and hold at FF, worst path to each end):

============================= ================== ================== ==========
End                           Release 1.3 A0     a0-eco-2           Hold FF
                              943 / 980 ps       943 / 980 ps       before/after
============================= ================== ================== ==========
credit[12]                    +16.4 / +53.4      -30.8 / +6.2       43.9 / 61.0
credit[10]                    +20.1 / +57.1      -30.4 / +6.6       47.9 / 60.4
ready_q                       -2.2 / +34.8       -20.7 / +1.5       50.9 / 78.9
later_credit[12] (new)        -                  +24.0 / +61.0      - / 60.6
uncorrected[1] (new)          -                  +240.9 / +277.9    - / 62.5
through the new cells                            -30.8 / +1.5       24.8
============================= ================== ================== ==========

The sign-off's own extraction reads A0 at +17.4 ps at 980 ps and B0, after its
two rounds, at +15.3 ps at 943 ps. The 15 new registers sit on the leaf
clknet_leaf_135_clock_trunk6094, whose 57 sinks arrive at 297.8 to 299.4 ps
at SS; the new registers arrive at 299.1 to 299.4 ps. ``runs/a0-eco-2-cells.png``
shows where the new (red), removed (orange) and swapped (purple) cells stand.

.. image:: a0-eco-2-cells.png

Sign-off
========

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
70c3ddb rebuilt the base from the RTL, release 1.3's A0 (the same DEF as run
a0-eco-1), this A0 and B0, and ran both sign-offs and the own checks
(4,744 s on 15 cores). It gave SIGNOFF PASS for A0 (28 checks passed) and
for B0 (28 passed), and every own check passed but ``make equivalence-a0``
(see Not checked). ``signoff run --release`` ran on databases with the same DEFs,
built from the same design: SIGNOFF PASS for A0 (29 passed) and for B0 (29
passed). A0's first release run read the checkout of commit 70c3ddb, whose
``signoff.csv`` still held release 1.3's figures, and failed only its record
check (setup slack and wire length); run again on commit d59f785, which
records this release's figures, it passed.

==================================== ============== ============== ============
Figure                               a0-eco-1       a0-eco-2       b0-6
==================================== ============== ============== ============
Verdict                              SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup at SS (980 ps A0, 943 ps B0)   +46.6 ps       +17.4 ps       +15.3 ps
Hold at FF                           +5.8 ps        +5.8 ps        +5.8 ps
synth_cells of the reference         62,457         63,060         63,060
Registers                            14,982         14,997         14,997
Placed cells                         78,933         80,433         80,433
Cell area                            11,972.0 um2   12,110.4 um2   12,113 um2
Workload power at TT                 130.2 mW       130.4 mW       133.9 mW
Static IR drop, VDD                  2.01%          2.01%          2.07%
Core clock skew                      58.3 ps        58.1 ps        58.1 ps
SLVT share                           4.19%          5.53%          5.53%
Port skew                            9.1 ps         8.9 ps         8.9 ps
Mutants, all and control             27/30, 17/20   27/30, 17/20   27/30, 17/20
Lines and branches covered           99.89, 99.50%  99.89, 99.51%  99.89, 99.51%
RTL match points left to random      79 of 47,432   78 of 47,477   78 of 47,477
==================================== ============== ============== ============

Every figure that moved moved with the change. A0's setup fell by 29 ps. Its
worst path at sign-off runs from s_axis_tkeep[4] through the new cone into
ready_q (+17.4 ps), with the credit's own arithmetic from credit[3] to
credit[12] next (+30.5 ps); release 1.3's ran from s_axis_tlast through the
length claim's compare. B0's worst path runs from the stall register into
credit[10] (+15.3 ps). The
reference has 603 cells more for the second count and the second path of
admission, the 15 registers are the later credit and the count of uncorrected
packets, and A0 has 1,500 placed cells more for the cone, its buffers and its
repair. Power and area follow the cells. The clock tree was not changed: the
router moved 35 of its nets, and the 15 registers joined one leaf. SLVT
cells rose by about 1,140, more than half of the cells that the ECO added.
The RTL match leaves one ICMP builder bit fewer to random
cycles. B0's two rounds resized 114 cells, swapped 6 to another Vt and moved
57 (127 distinct, 0.16% of A0's 80,433; 118 in round 1); its setup at 943 ps is 24 ps under release 1.3's, because
A0 started 29 ps lower.

Not checked
===========

- ``make equivalence-a0`` failed in the one-call run: its first step gave no
  answer in 481 s, because the synthesis hints were named through the build
  folder's link, which the checker drops. Commit efe0ae7 names them by their
  real path, and both steps then proved the same build equal in 35 s. The
  sign-off's own equiv and rtl checks passed in the one-call run.
- The eco-paths report does not list the 17 threshold registers, whose cone
  the ECO also replaced; the sign-off times them with every other end.
- The held detailed route was not used for this ECO (see ECO above).
- The proof (``make formal``) assumes at most two packets uncorrected at once
  and leaves the length-mismatch bound, the correction table and the
  threshold to simulation.
