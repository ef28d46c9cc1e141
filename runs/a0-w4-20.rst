========
a0-w4-20
========

Run a0-w4-20 is A0 of release 1.9 as signed off: the RTL of release 1.9 laid
out by the whole flow at the outline of the third freeze, with the spare cells
added to its routed database by ``eco/spare_cells.tcl``. B0 is run b0-14, one
timing round on it. Run a0-w4-19 laid out the same RTL with the flow of
release 1.8 and failed the A0 sign-off on one clock net, and its B0 (run
b0-13) was stopped before its sign-off ended.

.. image:: a0-w4-20.png

Mixed rate
==========

Release 1.8 corrected a miss or a malformed packet in the credit from the key
compare, and a hit one cycle later, from its descriptor. The ready for a
first beat is decided in the cycle before it, and the threshold of the packet
between takes only a correction that lands in that cycle. With a 54-byte
forward on a 10-byte header (charged three cycles, two out) between 64-byte
misses, the next forward was offered in the cycle in which the forward's own
correction landed. The credit still held it at its charge, the offer would
have started after 19 cycles and was refused, so the stream ran in gaps of
2, 2 and 3 cycles.

The header length of a hit is in its way's entry, which the way reads in the
same cycle as the key. Each way now works out the correction of a hit from
that length and the inner length when it captures its compare result
(``match_correction``), the hit select takes the lowest hit way's correction
or a drop's, and the descriptor queue takes every correction in the compare
cycle. The entry RAM to capture path had over 500 ps of slack at 943 ps. The
credit's worst path in release 1.8 ran from the hit select's header length
register through the correction table into the threshold slack (+6.6 ps at
943 ps on the router's extraction of run b0-12). The correction now reaches
the credit from registers through a four-way select, and the worst path into
the threshold slack, from the compare's inner length register, has +41.7 ps
at 943 ps on the router's extraction of run a0-w4-19.

=========================================== ============ ============
Stream, back to back, first beats per kc    Release 1.8  Release 1.9
=========================================== ============ ============
54-byte forward, two 64-byte misses         428.6        500.0
54-byte forward, three 64-byte misses       444.4        500.0
30-byte forward (one beat), two misses      428.6        500.0
IPv6 50-byte forward, two IPv6 misses       428.6        500.0
random mixes of 61- to 64-byte drops        470.6-476.4  500.0
64-byte oversized drops, 36-byte header     250.0        250.0
64-byte oversized drops, 10-byte header     333.3        333.3
=========================================== ============ ============

The first five rows are runs of ``+test=mixed_rate``, which runs behind the
drop rate test in the counters run. The oversized rows were measured once with
a bench whose replay max_payload was set to 64, on both releases, and are not
kept as a case. ``review_oversize_rate.txt`` gives 391.5 egress beats per
1,000 cycles on both. On release 1.9 all twelve runs of the bench pass,
``make stress`` passes 2,000 random full-rate runs with no late packet and no
failed offer (718.3 egress beats per 1,000 cycles on the mean, as on release
1.8), and ``make cases`` passes every case but
``review_walk_wait_straddle.txt`` (review row P11, 19 cycles as before).

Proofs
======

The credit proof now corrects every packet three moving cycles after its key,
with the correction a free input held to the open packet's slack. ``make
formal`` proves the credit in 92 s and ``make formal-threshold`` the
threshold in 83 s, every cover is reached, and the bad units of release 1.3,
of the credit without the later credit, of the threshold before the count
and of the threshold without the refusal still fail.

The bad unit whose threshold gain is not held to the later credit no longer
failed: its bounded check was stopped at step 12 after 1,800 s (release 1.8
failed at step 10), and a run without stalls reached step 11 without a
failure. With every packet corrected at the compare, the packet behind the
corrected one is admitted two cycles after it and charged in the cycle of
the next admission, both at most 64 bytes, so the credit stands at least the
correction above the later credit while every real cost is two cycles or
more. That is a reading of the timing, not a proof. A bounded check of the
harness found one trace in which the hold binds, with a real cost of one
cycle, which the harness allows and the egress never has. The case was taken
out of ``make formal-threshold-bad``, and the unit keeps the hold.

Review
======

A review of the change by a reader who had only the requirements, the
specification and the changed RTL, at commit 38ba1a8, found that the proof
and the specification were still at the old timing (both brought to the new
one in this release) and no failing case in the RTL. It compared the
correction of about 45,000 hits at the compare with the one that their
descriptors give, with no difference, up to 348 times a run through the held
capture path, and found no late packet in 2,000 random full-rate runs, no
slow gap in 60 mixes of its own and no oversized drop taken more slowly than
on release 1.8. It ran no synthesis or layout and no WAYS other than 4.

Clock slew behind a macro input skew buffer
===========================================

Run a0-w4-19 passed every A0 check but the clock slew at TT::

    FAIL  clocks       14 of 16 items passed, 1341 s
            fail slew/func/TT: 69.138 ps (at most 60), u_table_access.result_data[170]$_DFFE_PP_/CLK; 26 of 15312 pins over

The clock tree stage puts a BUFx2 on the leaf of registers that feed macro
inputs short of hold, to delay them. In this netlist 26 result registers of
the table access stood on one leaf and took one buffer (``macro_input_skew6933``),
which gave 70.9 ps at TT on the router's extraction. The stage now splits
each leaf's pins into groups of at most 12 neighbours (c06e3b9), 11 buffers
where there were 9, and the same registers see 36.3 ps. The worst clock pin
of run a0-w4-20 is a spare flop at 54.6 ps.

Pin access of a spare cell
==========================

The first spare stage on run a0-w4-20 stopped in its detailed route::

    [ERROR DRT-0073] No access point for spare_g011_ao21_0/A2 (AO21x1_ASAP7_75t_SL).
    2 pins have none (AO21x1_ASAP7_75t_SL/A2 FS: 1, AO21x1_ASAP7_75t_SL/B FS: 1).

A spare cell takes the nearest clear stretch within one and a half times its
reach, and where none is clear, the stretch under the fewest held wires. This
AO21 stood where held wires shut in two of its input pins. Where no stretch is
clear, the stage now takes the one whose input pins the fewest held M1 or M2
shapes cross, and among those the one under the fewest wires (3be4187). The
stage then placed 1,953 spare cells in 93 groups, 187 of them under wires, and
its route left 27 violations after the first round, which the second cleared
with 1,476 held nets freed around them.

Sign-off
========

One ``make route`` in a clean checkout of commit c06e3b9 with an empty build
folder, then ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8
PNR_THREADS=8`` in the same checkout, stopped in the spare stage as above.
After 3be4187 was pulled into that checkout, the same ``make signoff`` rebuilt
A0 from the spare stage on, since the flow's stages were unchanged, signed A0
off, ran the B0 round, signed B0 off and ran the own checks. From the A0
sign-off::

    PASS  slack        36 of 36 items passed, 378 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  clocks       16 of 16 items passed, 1571 s
    SIGNOFF PASS oakham_encap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 round 1 (run b0-14) found A0 within its margins at 943 ps on the router's
extraction (setup +37.6 ps, hold +3.6 ps, above the round's targets) and
touched no cell, and its equivalence with A0 was proved. From the B0
sign-off::

    PASS  slack        36 of 36 items passed, 378 s
    PASS  clocks       16 of 16 items passed, 1541 s
    SIGNOFF PASS oakham_encap_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A0's worst setup path runs from s_axis_tvalid into the ingress ready register
(+76.1 ps at 980 ps) and B0's from an option scan register of the ingress
parser into an option slot (+46.5 ps at 943 ps). The credit's paths are no
longer the worst of either. The worst hold of both is a result register of
the table access into a write data input of the connection parameter RAM at
FF (+4.8 ps).

================================== ============== ============== ==============
Figure                             a0-w4-20,      a0-w4-19,      a0-w4-18,
                                   b0-14          b0-13          b0-12
================================== ============== ============== ==============
cells counted by the sign-off      64,452         64,452         64,390
A0 setup at 980 ps, SS             +76.1 ps       +65.0 ps       +53.0 ps
A0 hold at FF                      +4.8 ps        +4.6 ps        +1.8 ps
clock slew at TT, worst pin        54.6 ps        69.1 ps        49.7 ps
B0 setup at 943 ps, SS             +46.5 ps       +47.0 ps       +15.7 ps
B0 hold at FF                      +4.8 ps        +4.6 ps        +7.5 ps
B0 touches                         0              84 (0.10%)     59 (0.07%)
IR drop, A0, VDD and VSS           2.02, 1.89%    2.02%, VSS     2.02, 1.88%
                                                  not read
workload power at TT, A0           132.0 mW       132.0 mW       131.5 mW
spare cells                        1,953          1,932          1,890
global route overflow, before and  4 and 4        7 and 7        6 and 5
after repair (tracks)
================================== ============== ============== ==============

Run b0-13's figures are from the reports of its sign-off, which was stopped
after its slack check had passed, once A0 had failed. Its other checks did
not run.
