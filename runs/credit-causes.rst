========================================
Egress credit, the causes of review row P5
========================================

Release 1.3 let a true-length packet leave 19 cycles after its first beat in
rare full-rate mixes. The traces below come from RTL simulation of two
directed cases with a probe of the credit's registers, which was compiled into
the bench for this diagnosis only (the bench itself reads the ports alone).
Columns: core cycle, first-beat handshake, last beat taken, credit and later
credit at the start of the cycle, charge landing (valid/beats), header
correction landing (cycles), first_allow, m_axis_tvalid. The probe counts
cycles one above the bench's own printout.

Cause
=====

Release 1.3 subtracted each header correction from the whole credit. The
credit is a max-plus sum: the egress finishes at the latest, over every packet
k, of k's ready cycle plus the egress cycles of k and everything behind it. A
correction shortens only the terms that run through the corrected packet, so
when a packet behind it was charged from its own base, or less than the
correction above that base, the subtraction cut into that packet's own finish
time. Both causes that the review saw are this one fault.

Cause A, a packet charged from its base (tests/cases/claim_true_length_late.txt,
release 1.3). The 64-byte packet admitted in cycle 472 is charged 4 from the
base in cycle 474 (credit 12 was no higher than the base of 11 plus the count
step), so credit 15 holds its own finish. In cycle 475 the 32-byte miss ahead
of it lands its correction of 1, and the credit falls to 13, one below that
finish. The charges behind it build on the short count, the packet admitted in
cycle 483 sees 18 where 19 was true, and its first beat is valid in cycle 502,
19 cycles later.

::

    cycle  adm  last  credit  later  charge  corr  allow  out
      465    1     0       0      -     0/0     0      1    0
      466    0     1       0      -     0/0     0      1    0
      467    1     0       0      -     1/4     0      1    0
      468    0     1      15      -     0/4     0      1    0
      469    1     1      14      -     1/4     0      1    0
      470    0     0      17      -     0/4     0      1    0
      471    0     0      16      -     1/3     2      1    0
      472    1     0      16      -     0/3     0      1    0
      473    0     1      15      -     0/3     2      1    0
      474    1     0      12      -     1/4     0      1    0
      475    0     0      15      -     0/4     1      1    0
      476    0     0      13      -     1/7     0      0    0
      477    0     0      19      -     0/7     0      1    0
      478    0     1      18      -     0/7     0      1    0
      479    1     0      17      -     0/7     0      1    0
      480    0     0      16      -     0/7     0      1    0
      481    0     0      15      -     1/5     0      0    0
      482    0     1      19      -     0/5     0      1    0
      483    1     0      18      -     0/5     0      1    0
      484    0     0      17      -     0/5     0      1    0
      485    0     0      16      -     1/5     0      0    0
      486    0     1      20      -     0/5     0      0    1
      487    0     1      19      -     0/5     0      1    1
      488    0     1      18      -     0/5     0      1    1
      489    0     1      17      -     0/5     0      1    1
      490    0     1      16      -     0/5     0      1    1
      491    0     1      15      -     0/5     0      1    1
      492    0     1      14      -     0/5     0      1    1
      493    0     1      13      -     0/5     0      1    1
      494    0     1      12      -     0/5     0      1    1
      495    0     1      11      -     0/5     0      1    1
      496    0     1      10      -     0/5     0      1    1
      497    0     1       9      -     0/5     0      1    1
      498    0     1       8      -     0/5     0      1    1
      499    0     1       7      -     0/5     0      1    1
      500    0     1       6      -     0/5     0      1    1
      501    0     1       5      -     0/5     0      1    1
      502    0     1       4      -     0/5     0      1    1

Cause B, a packet charged just above its base
(tests/cases/claim_true_length_above_base.txt, shrunk from a random run;
release 1.3). In cycle 594 the packet admitted in cycle 592 is charged 3 with
the credit 13, one cycle above its base, so the credit reads 15. In cycle 595
the 64-byte miss ahead of it lands a correction of 2, and the credit falls to
12 where the packet's own finish is 13. The 160-byte packet is then charged
from what looks like the base (18 in cycle 597, 19 true), and the packet
admitted in cycle 601 leaves in 19 cycles. A fix that only drops corrections
behind a packet charged from its base (tried on the RTL for this record) clears
cause A and leaves this one: 50 of 4,000 random full-rate runs still had a
packet at 19 cycles, against 323 of the same 4,000 on release 1.3.

::

    cycle  adm  last  credit  later  charge  corr  allow  out
      585    1     0       0      -     0/0     0      1    0
      586    0     1       0      -     0/0     0      1    0
      587    1     0       0      -     1/3     0      1    0
      588    0     1      14      -     0/3     0      1    0
      589    1     0      13      -     1/4     0      1    0
      590    0     1      16      -     0/4     0      1    0
      591    0     0      15      -     1/4     1      1    0
      592    1     0      17      -     0/4     0      1    0
      593    0     1      16      -     0/4     2      1    0
      594    1     0      13      -     1/3     0      1    0
      595    0     0      15      -     0/3     2      1    0
      596    0     0      12      -     1/7     0      1    0
      597    0     0      18      -     0/7     0      1    0
      598    0     1      17      -     0/7     0      1    0
      599    1     0      16      -     0/7     0      1    1
      600    0     1      15      -     0/7     0      1    1
      601    1     0      14      -     1/4     0      1    0
      602    0     1      17      -     0/4     0      1    0
      603    0     1      16      -     1/3     0      1    0
      604    0     1      18      -     0/3     0      1    0
      605    0     1      17      -     0/3     0      1    0
      606    0     1      16      -     0/3     0      1    1
      607    0     1      15      -     0/3     0      1    1
      608    0     1      14      -     0/3     0      1    1
      609    0     1      13      -     0/3     0      1    1
      610    0     1      12      -     0/3     0      1    1
      611    0     1      11      -     0/3     0      1    1
      612    0     1      10      -     0/3     0      1    1
      613    0     1       9      -     0/3     0      1    1
      614    0     1       8      -     0/3     0      1    1
      615    0     1       7      -     0/3     0      1    1
      616    0     1       6      -     0/3     0      1    1
      617    0     1       5      -     0/3     0      1    1
      618    0     1       4      -     0/3     0      1    1
      619    0     1       3      -     0/3     0      1    1
      620    0     1       2      -     0/3     0      1    1

Fix
===

descriptor_queue keeps the later credit, the finish time of the packets behind
the oldest uncorrected one as if the packets ahead had left, and a correction
never takes the credit below it (specification, Egress credit). The same case
on the change: in cycle 595 the correction of 2 stops at the later credit of
13, the 160-byte packet is charged from 12 to 19, and every packet leaves
within 18 cycles.

::

    cycle  adm  last  credit  later  charge  corr  allow  out
      585    1     0       0      0     0/0     0      1    0
      586    0     1       0      0     0/0     0      1    0
      587    1     0       0      0     1/3     0      1    0
      588    0     1      14      0     0/3     0      1    0
      589    1     0      13      0     1/4     0      1    0
      590    0     1      16     15     0/4     0      1    0
      591    0     0      15     14     1/4     1      1    0
      592    1     0      17     15     0/4     0      1    0
      593    0     1      16     14     0/4     2      1    0
      594    1     0      13      0     1/3     0      1    0
      595    0     0      15     14     0/3     2      1    0
      596    0     0      13      0     1/7     0      0    0
      597    0     0      19     18     0/7     0      1    0
      598    0     1      18     17     0/7     0      1    0
      599    1     0      17      0     0/7     0      1    1
      600    0     1      16      0     0/7     0      1    1
      601    0     0      15      0     1/4     0      1    0
      602    1     0      18      0     0/4     0      1    0
      603    0     1      17      0     0/4     0      1    0
      604    0     1      16      0     1/3     0      1    0
      605    0     1      18     14     0/3     0      1    0
      606    0     1      17      0     0/3     0      1    1
      607    0     1      16      0     0/3     0      1    1
      608    0     1      15      0     0/3     0      1    1
      609    0     1      14      0     0/3     0      1    1
      610    0     1      13      0     0/3     0      1    1
      611    0     1      12      0     0/3     0      1    1
      612    0     1      11      0     0/3     0      1    1
      613    0     1      10      0     0/3     0      1    1
      614    0     1       9      0     0/3     0      1    1
      615    0     1       8      0     0/3     0      1    1
      616    0     1       7      0     0/3     0      1    1
      617    0     1       6      0     0/3     0      1    1
      618    0     1       5      0     0/3     0      1    1
      619    0     1       4      0     0/3     0      1    1
      620    0     1       3      0     0/3     0      1    1

Results
=======

=========================================== ================= ============
Runs (RTL simulation, Verilator)            Release 1.3       Change
=========================================== ================= ============
4,000 random full-rate runs of 300 packets  323 with a packet none
with true lengths (review mixes)            at 19 cycles
claim_true_length_late.txt                  19 cycles         18
claim_true_length_above_base.txt            19 cycles         18
=========================================== ================= ============

The 4,000 runs are the random mixes of the review (uncommitted scripts, seeds
1 to 3,000 of one mix and 1 to 1,000 of a mix with source pauses). The
committed stress target and its rates are in a0-eco-2.rst.
