========
a0-eco-1
========

The A0 of release 1.3: the routed database of run a0-w4-8, rebuilt from the
frozen RTL, with the functional ECO of review row P1 (``eco/length_claim.tcl``).
Run b0-5 is B0's timing round on it. Both come from one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 30a002b, which
rebuilt the base from the RTL to GDS, ran the ECO, signed off A0, ran the B0
round, signed off B0 and ran the own checks in 3,636 s. Both sign-offs gave
SIGNOFF PASS. Of the own checks, only the utilization bad case failed, because
its recipe looked for the base's starting stage in A0's folder:

::

    [ERROR ORD-0007] build/a0/3_scan_swap.odb does not exist.
    make[1]: *** [Makefile:338: report-bad-utilization] Error 1

The release commit 05a49d9 points that recipe at the base's folder. Run on
the same build, the bad case then failed its check as it must
(``starting_utilization (53.05% of the core, limit 49 to 51%)``).

The change
==========

A packet whose inner length differs from the bytes of its stream was charged
to the egress credit at the claim and never corrected. A 64-byte packet that
claimed 65,535 bytes held admission for about 2,050 cycles, and behind packets
that carried more than they claimed the next packets left in 19 to 28 cycles.
The credit is now set to 22 cycles in the second cycle after the last beat of
such a packet, and first beats behind a stream that ran past its claim are
refused until then (the specification's section Inner length and stream
length). The RTL change is ``eco/length_claim.patch``: 28 lines added to the parser
and 8 to the descriptor queue, one changed in each, and one port added at the
top level.

The bench times the first beat behind every mismatched packet in every run.
On release 1.2's RTL the check fails, and on the change it passes (Verilator
5.046, bench of the release commit):

::

    release 1.2, +test=drop_run +replay=tests/cases/length_claim.txt
    BENCH FAIL first beat of packet 4 not taken by cycle 7 after the last beat of packet 3,
      whose stream of 64 bytes differs from its inner length of 65535, offered from cycle 1
      with m_axis_tready high (cycle 431, test drop_run, seed 1)
    release 1.2, +test=length_claims
    BENCH FAIL first beat of packet 3 taken in cycle 3 after the last beat of packet 1,
      whose stream of 97 bytes differs from its inner length of 98, m_axis_tready high
      (refused in cycles 3 and 4) (cycle 1013, test length_claims, seed 1)
    release 1.3, +test=length_claims
    5297 packets whose stream differs from their inner length, 4474 windows checked
      for refusal, 3668 first beats timed to cycle 7
    BENCH PASS

Of the 3,668 timed first beats of the claims run, 385 (all behind streams
shorter than their claim) were taken in cycle 1 or 2, 100 in cycle 5, 1,923 in cycle 6 and
1,260 in cycle 7. The directed cases of the review in the drop_run test's
format give:

=================================== ================ ================
Case                                Release 1.2      Release 1.3
=================================== ================ ================
claim_short.txt                     worst 28 cycles  pass, 18
claim_ipv6.txt                      worst 20 cycles  pass
claim_back_to_back.txt              worst 19 cycles  pass
claim_long.txt, claim_malformed.txt pass             pass
claim_admission_table.txt           pass             first beats in
                                                     cycles 7, 6, 5, 6
claim_true_length_late.txt          19 cycles        19 cycles (row P5)
=================================== ================ ================

The edit
========

The stage reads the routed base and its extraction, finds the nets of the
change by register names and by the credit's D mux, and adds the gates and
one scan register. It writes its own count, which ``scripts/count_eco.tcl``
holds the database to:

::

    kind                          count expected
    cells added                     392      392
    cells removed                     0        0
    cells with another master         0        0
    cells moved                       0        0
    pins reconnected                 20       20
    nets added and routed           392        -
    nets rerouted                  1183        -
      of them beside the edit      1031        -
    wire of the changed nets: 37739.2 um before, 43856.5 um after

The router moved 1,031 nets that the edit does not touch. The sign-off's
frozen table counts 392 cells added, none removed, moved or resized, and
1,574 nets rerouted by its own measure, and holds the ports, pins, outline
and clock tree, with the new register as its one allowed change. The new
register u_ingress.claim_over hangs on the leaf clknet_leaf_134 of ready_q,
whose 45 sinks arrive 286.6 to 292.0 ps at SS and the new one 289.1 ps, and
sits behind ready_q in scan chain 2, now 1,014 long. The scan shift
simulation passes through all 16 chains of the edited netlist.

.. image:: a0-eco-1-cells.png

The new cells (red) stand in the south corridor at x 53 to 177 um, beside
the credit registers, ready_q and the port buffers of s_axis (blue). The
median distance to a joined cell is 4.6 um, and the longest links, up to
81 um, run to the port buffers on the west edge.

Paths through the change
========================

The ends that the change drives, at SS with the router's extraction (setup)
and at FF (hold), before (run a0-w4-8) and after:

================ ================= ================= ============= =============
End              Setup 980, before Setup 980, after  Hold, before  Hold, after
================ ================= ================= ============= =============
ready_q          +82.3 ps          +34.8 ps          +45.1 ps      +50.9 ps
claim_over (new)                   +39.2 ps                        +47.5 ps
credit[4]        +88.0 ps          +49.8 ps          +64.0 ps      +80.6 ps
credit[9]        +83.8 ps          +52.1 ps          +48.3 ps      +62.6 ps
credit[11]       +69.9 ps          +69.1 ps          +44.0 ps      +44.5 ps
credit[12]       +85.9 ps          +53.4 ps          +28.6 ps      +43.9 ps
================ ================= ================= ============= =============

The worst path through the new cells runs from s_axis_tlast through the
keep select to ready_q, and its setup at 943 ps is -2.2 ps on the router's
extraction. The ECO leaves it to B0's round, which swaps Vt on it. The
sign-off gives A0 +46.6 ps at 980 ps on that path, where release 1.2 had
+65.9 ps at the AXI4-Lite counter, and +39.4 ps to B0 at 943 ps.

Sign-off
========

======================================= ============== ==============
Figure                                  a0-w4-8, b0-4  a0-eco-1, b0-5
======================================= ============== ==============
A0 setup at 980 ps, SS                  +65.9 ps       +46.6 ps
A0 hold at FF                           +5.8 ps        +5.8 ps
B0 setup at 943 ps, SS                  +39.1 ps       +39.4 ps
B0 round touches                        333 (0.42%)    386 (0.49%)
Cells (sign-off's synth_cells)          62,231         62,457
Registers                               14,981         14,982
Placed cells                            78,541         78,933
Standard cell area                      11,935.8 um2   11,972.0 um2
SLVT share, A0 and B0                   4.18%, 4.60%   4.19%, 4.63%
IR drop A0, VDD and VSS                 2.01%, 1.89%   2.01%, 1.89%
Workload power A0 and B0                130.1, 133.6   130.2, 133.7 mW
Mutants, control mutants                27/30, 17/20   27/30, 17/20
Lines, branches                         99.89, 99.50%  99.89, 99.50%
======================================= ============== ==============

The setup of A0 fell by 19.3 ps because the change's port compare now ends
at ready_q. The synth_cells figure counts this release's RTL synthesized again
as the reference for equivalence, and its 226 more cells are the change. The
B0 round took 53 more cells than before: 341 Vt swaps, 47 resizes and 11
moves, to lift the new paths with the old margin of 35 ps.

The edited netlist is proved equal to this release's RTL by ``make
equivalence-a0`` (the RTL against its synthesis, that against the edited
netlist, both EQUIVALENT), and the sign-off's equiv and rtl checks pass. The
rtl check leaves 79 of 47,432 compare points to random cycles, as before.
The B0 round is proved equal to the edited A0 register by register.

Release runs
============

``signoff run --release`` on the databases of this run gave SIGNOFF PASS for
A0 with 29 checks passed. Its RTL match left 128 of 47,548 compare points to
random cycles and its DRC deck ran on 105 of the die's 522 windows, as the
plain run did. For B0 it gave SIGNOFF PASS with 29 checks passed. B0's first
release run was stopped when the machine ran out of memory beside two other
sign-offs, and the run that passed was made alone.

Not checked
===========

The bench's check does not time the first beats in cycles 5 and 6, which
depend on header corrections that the ports do not show, and skips windows
in which m_axis_tready fell or the option walk could hold (4,474 of 5,297
mismatches in the claims run were checked). True-length traffic can still
leave in 19 cycles in rare mixes, on both releases (review row P5).
