=============
rtl-latency-1
=============

Latency changes in the ingress parser and the descriptor queue, at
WAYS = 4. The specification (interface, Latency and rate) holds every packet
to 18 cycles while ``m_axis_tready`` is high and the source sends back to
back. Two kinds of packet broke it: SYNs with long TCP option walks, and hits
behind runs of one-beat misses. The figures come from a latency probe that
sends eight packets of each kind, first one at a time and then in a row, and
from the testbench, which reports the worst latency of packets behind a SYN
or a drop.

Cause
=====

The option walk took one step for each option, or for up to four padding
bytes. A SYN with 32 NOPs before its MSS option needed eight steps more than
the cycle table allows, so its walk result reached the connection stage late
and its readout waited. The credit only stops counting while such a wait
happens, so the packets already admitted behind it were late as well, and
the lateness added up from one SYN to the next (33 cycles for IPv4 SYNs with
32 NOPs in a row). A mix of one-byte and two-byte options would have needed
about one step for every one and a half bytes.

A dropped packet shorter than a beat was charged one egress cycle, but the
connection stage takes a packet at most every second cycle. A run of 20-byte
misses therefore left the egress one cycle behind the credit, and the next
hit took 19 cycles.

Fix
===

Option scan
  Every beat that enters the walk queue is scanned for option items. For
  each of its 32 byte offsets the scan gives the place where a walk entering
  there leaves the beat, or the first item that needs a close look: the end
  of the list, an MSS option, a length below 2 or outside the carried bytes,
  and an option whose length byte lies in the next beat. NOP and END are one
  byte and every other kind carries its length, so the item that follows
  each offset is known from two bytes, and the spans are joined in five
  doubling levels (2, 4, 8, 16 and 32 bytes). Two levels are done in the
  input register's cycle and three in the next, and the result is stored
  beside the beat as ten bits an offset: stop, leaves the beat, and the
  packet position. The walk now crosses the rest of a beat in one step and
  looks at the stopping option in the next, where the old single-option
  step (without the padding run) decides the MSS, the end of the list and a
  length that runs past the data offset. A beat whose scan is still in the
  second stage holds the walk for one cycle. The TCP step drops the head
  beat when the options start in the next beat, because the scan step reads
  the head alone.

Select copies
  The one-hot head and next selects are kept in two more copies each, which
  drive the halves of the head and next data multiplexers and of the scan
  multiplexer, to split their fanout.

Short packets
  The descriptor queue corrects the charge of a packet with an inner length
  below 32 bytes to two cycles, not one, because that is what the connection
  stage spends on it. Two-beat packets are not affected.

The cycle table is unchanged (L = 14, W = 6, L + W/2 = 17). The walk now
takes one step for each beat of options and one for the option that it
stops at, whatever the mix of one-byte and longer options, so it keeps pace
with the arriving beats. An option whose kind byte is the last byte of a
beat costs one step more.

Results
=======

Worst latency in cycles over eight SYNs (probe, ``m_axis_tready`` high, beats
back to back), isolated and in a row, and for the hits behind drops:

============================================== ======== ======== ========= =========
Packets                                        Isolated          In a row
---------------------------------------------- ----------------- -------------------
\                                              Before   After    Before    After
============================================== ======== ======== ========= =========
IPv4, 0 NOPs before MSS                        14       14       16        16
IPv4, 12 NOPs                                  14       14       18        14
IPv4, 16 NOPs                                  15       14       21        18
IPv4, 20 NOPs                                  16       14       24        18
IPv4, 24 NOPs                                  17       14       27        17
IPv4, 28 NOPs                                  18       14       30        17
IPv4, 32 NOPs                                  19       14       33        17
IPv4, 36 NOPs (40 option bytes)                20       14       27        14
IPv4, 40 bytes of IP options, 12 NOPs          15       14       17        18
IPv4, 40 bytes of IP options, 24 NOPs          18       14       25        17
IPv4, 40 bytes of IP options, 36 NOPs          21       14       28        14
IPv6, framing 0, 6 option bytes                14       14       16        17
IPv6, framing 1, 6 option bytes                14       14       19        17
IPv6, framing 2, 6 option bytes                15       15       17        19
IPv6, framing 3, 6 option bytes                16       16       19        21
IPv6, framing 4, 6 option bytes                16       15       21        19
IPv6, framing 5, 6 option bytes                16       15       18        16
IPv6, framing 6, 6 option bytes                15       14       16        18
IPv6, framing 7, 6 option bytes                15       15       16        17
IPv6, framing 8, 6 option bytes                16       15       19        17
IPv6, framing 9, 6 option bytes                16       15       19        15
IPv6, framing 10, 6 option bytes               16       15       18        18
IPv6, framing 2, 20 NOPs before MSS            18       15       22        16
IPv6, framing 5, 20 NOPs before MSS            19       16       24        19
IPv6, framing 8, 20 NOPs before MSS            19       15       25        18
Hits behind 60 misses of 20 bytes                                19        17
Hits behind 60 misses of 50 bytes                                14        14
Hits behind 60 misses of 80 bytes                                15        15
Hits behind malformed packets, 12 to 60 bytes                    14        14
============================================== ======== ======== ========= =========

Every IPv4 row and every isolated row is now within 18. Four IPv6 rows in a
row are not (framing 2, 3 and 4 with 6 option bytes, framing 5 with 20 NOPs,
19 to 21 cycles). Framing 2 and higher puts IPv6 extension headers in front
of the TCP header, and the walk still takes one step for each of them. Those
SYNs are ready by cycle 9 or 10 instead of 8, and in a row the lateness adds
up as it did for the options.

In the testbench the runs report, for packets behind a SYN or a drop:

============== ================================= =================================
Test           Before                            After
============== ================================= =================================
mss            34 cycles, 643 of 836 over 18     21 cycles, 185 of 836 over 18
commands       19 cycles, 62 of 91 over 18       18 cycles, 0 of 91 over 18
============== ================================= =================================

The first late packets of the mss run are now the IPv6 SYNs behind one to
eight extension headers, sent back to back (packets 19 to 21, 20 and 19
cycles). The other late packets of that run were not sorted by kind. ``signoff run signoff/oakham_encap.toml --only lock,design,bench``
passes with the final RTL (16 of 16 bench items), with
``bench_latency_cycles=18``, ``bench_lookups_per_kcycle=500`` and
``bench_egress_beats_per_kcycle=1000``.

Timing and size
===============

Every run was ``make place`` (synthesis through placement with repair,
943 ps, reports at 943 and 980 ps). The committed RTL was run through the
same flow to give the starting figures.

============================================ ========== ======== ===================================
Step                                         WNS (ps)   Cells    Worst endpoint
============================================ ========== ======== ===================================
Committed RTL                                +41.8      58,240
Option scan, adder in the walk step          -87.9      76,804   ``u_ingress.walk_position[2]``
Packet positions in the scan, scan selects   +17.0      77,507   ``u_ingress.head_next_header[1]``
Short-packet charge, early TCP pop           -18.1      77,175   ``u_ingress.walk_position[5]``
Head and next data select copies             +39.2      78,231   ``u_ingress.ready_q``
============================================ ========== ======== ===================================

The first version added the cursor's beat base to the scan entry in the walk
step, and one head select drove the whole scan multiplexer:

::

    Startpoint: u_ingress.head_select[5]$_DFFE_PP_
    Endpoint: u_ingress.walk_position[2]$_DFFE_PP_
      190.8 v rebuffer6034/Y (INVx5_ASAP7_75t_SL)
      593.3 ^ _123732_/CON (FAx1_ASAP7_75t_SL)
      968.5 ^ u_ingress.walk_position[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      -87.9   slack (VIOLATED)

The third step changed little in the walk, and its worst paths include an
unchanged ICMP path (``u_icmp.address_sum[19]``, -16.8 ps), so part of the
swing between the steps is placement spread.

================ ======== ======== ======== ======== ======== =========== ====
Run              Period   WNS      TNS      Hold     Flops    Cell area   SLVT
================ ======== ======== ======== ======== ======== =========== ====
Committed RTL    943 ps   +41.8 ps 0        +28.1 ps 11,893   8,917 um2   6.7%
Committed RTL    980 ps   +77.6 ps 0        +28.1 ps 11,893   8,917 um2   6.7%
Changed RTL      943 ps   +39.2 ps 0        +30.4 ps 14,176   11,593 um2  12.4%
Changed RTL      980 ps   +61.4 ps 0        +30.4 ps 14,176   11,593 um2  12.4%
================ ======== ======== ======== ======== ======== =========== ====

The worst path at 943 ps now runs from ``s_axis_tlast`` to
``u_ingress.ready_q`` (+39.2 ps). The first scan stage ends at +50.5 ps
(``u_ingress.span_held[184]``) and the walk step at +53.1 ps
(``u_ingress.walk_position[4]``). The scan costs 2,283 registers, most of
them the six stored scans of 320 bits, and 30% more cell area.

Not checked
===========

The IPv6 rows above still exceed 18 cycles in a row. A scan of the
extension headers, at the four 8-byte places of a beat for each of the two
header formats, would let the walk cross a beat of them in one step as it
now does for the options. It was not tried. Two shorter attempts failed and
were taken out: counting the credit with L = 15 (498 lookups per 1,000
cycles in the workload run) and charging two more cycles for every IPv6
packet that starts with an extension header (983 egress beats per 1,000
cycles). Holding a third packet while the walk is in an extension chain
changed none of the probe figures.

The cell area grew from 8,917 to 11,593 um2, which raises the utilization of
the fixed outline, and the floorplan was not rerun at that size. The
specification's plan (Admission) does not yet give the two-cycle charge of
packets shorter than a beat. No clock tree or routing was run, equivalence
of the placed netlist was not checked, and the mutant run was not repeated.
