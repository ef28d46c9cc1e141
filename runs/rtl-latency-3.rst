=============
rtl-latency-3
=============

The walk_backlog_bare test sends runs of two to six SYNs back to back, each
with the TCP header at byte 72, 3-byte unknown options and the MSS option
last, and no payload behind the options. Ten 60-byte packets follow each run
with m_axis_tready high. On the RTL of commit 028e5f8, 25 packets of those
trains left in 19 or 20 cycles (review row P3).

Trace
=====

A Verilator build of the bench with a probe of the credit, the readout and
the connection stage (a copy in the build folder, not committed) shows the
run of two SYNs whose train starts with packet 580. The columns are the
credit, the connection stage waiting for the walk (wait), the walk result
valid (walk), the connection-to-decide move (move), the decide stage valid
(decide), the readout idle (idle), the slip that holds the credit, and
m_axis_tvalid.

====== ====== ==== ==== ==== ====== ==== ==== ======
Cycle  Credit wait walk move decide idle slip tvalid
====== ====== ==== ==== ==== ====== ==== ==== ======
3482   15     1    0    0    0      0    0    0
3483   14     1    0    0    0      0    0    0
3484   16     0    1    1    0      1    0    1
3485   15     0    1    0    1      1    0    1
3489   14     0    1    0    1      0    0    0
====== ====== ==== ==== ==== ====== ==== ==== ======

The second SYN waited for its walk in cycles 3482 and 3483 while the readout
was still busy with the first SYN, so those cycles cost nothing. Its walk
ended in cycle 3484, the first cycle in which the readout was idle. The packet
moved to the decide stage in that cycle and the readout started in 3485, so
cycle 3484 was lost, and the egress shows it as the gap in cycle 3489. The
credit holds only while the connection stage is waiting and the readout is
idle, which was never true for this SYN, so it counted cycle 3484 down. Each
such SYN left the credit one cycle short, and the packets at the end of the
train, which the credit admits at the limit, were one or two cycles late.

The filled SYNs of walk_backlog carry payload behind their options, so the
next SYN's walk ends while the readout is still busy and no cycle is lost.

Fix
===

A register in ``rtl/oakham_encap.sv`` notes a cycle in which the connection
stage waited for the walk while the readout was busy. The credit now holds in
every cycle in which the readout is idle, the decide stage is empty, and the
connection stage is waiting or waited in the cycle before. When the wait
started with the readout already idle, the count is the same as before, one
cycle later. When it started with the readout busy, the move cycle is counted
as well. The change adds one flop.

Results
=======

RTL simulation of the whole bench in a Verilator build (the same sources as
the sign-off's bench, plus a behavioural model of the clock gate cell).

============================ ============================ ============================
Test                         Commit 028e5f8               Credit fix
============================ ============================ ============================
walk_backlog_bare            25 packets late, worst 20    pass, worst 18
walk_backlog                 pass, worst 18               pass, worst 18
twelve sign-off runs         pass                         pass
paused_first, paused_syns    pass                         pass
framing, lookup, drop_run    pass                         pass
workload                     500 lookups, 1,000 beats     500 lookups, 1,000 beats
============================ ============================ ============================

Pauses and the limit
====================

Until this change the bench released every packet in flight from the limit
when a source paused inside a packet. The specification's limit holds for a
packet whose own beats come back to back, so a packet behind a paused one is
held to it. A bench that released only the paused packet itself was built and
run on the credit fix. Every run passed, and the framing run timed 8,812
packets where 5,459 had been timed, and the mss run 19,241 where 12,950 had
been. The bench now works that way. A bench that released no paused packet at
all failed, as it must, since a pause inside a packet delays that packet's own
first beat: the framing run then read 25 cycles and the mss run 34.

The RTL change needs a new layout and sign-off, which are run a0-w4-7 and
round b0-3 (``runs/a0-w4-7.rst``).
