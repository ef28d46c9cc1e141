=================
oakham_encap plan
=================

oakham_encap is the MASQUE tunnel encapsulation engine of the VPN gateway DPU,
which carries four of them, one for each 200G of its two 400G ports. Inner
IPv4 and IPv6 packets arrive on a 256-bit stream with a VRF tag. The engine
finds the tunnel context by a hashed lookup of the VRF and the destination
address, and sends the packet east behind a QUIC short header and an HTTP/3
DATAGRAM frame of 10 to 36 bytes. Oversized packets are dropped and answered
by ICMP on a 64-bit stream to the host, and TCP SYNs have their MSS clamped.
Software loads the tables over AXI4-Lite.

The block is built flat, as one level named ``oakham_encap``, in ASAP7. The A0
database closes at 980 ps. B0 is the same netlist brought to 943 ps by timing
ECO rounds on the routed A0 database, so the RTL is pipelined for 943 ps from
its first synthesis. The engine starts one lookup in two cycles and sends
32 bytes a cycle.

What is seen at the ports and registers is given in the interface
specification. This document gives the structure behind it and derives the
sizes and margins that the implementation works to. A figure marked
*planned* has not been measured yet. The trial runs will replace it.

Units
=====

One module is placed in each file. SRAMs, clock gates and reset synchronizers
sit behind wrappers.

=================== ==========================================================
Module              Function
=================== ==========================================================
oakham_encap        top level, WAYS parameter, wrappers instantiated
ingress_parser      input register, IPv4 and IPv6 fields, key, TCP option walk,
                    first-beat spacing and admission
lookup_hash         one fixed hash of VRF and address for each way
lookup_way          key and entry SRAMs of one way, compare, capture register
hit_select          hit way, hlen of the hit entry
context_table       four context banks and the bank select
descriptor_queue    lookup results waiting for the egress side
connection_table    connection SRAMs and fields
header_builder      header bytes, oversize and MSS decisions
payload_buffer      five register files, pointers, read window
mss_editor          MSS option and checksum update
payload_aligner     32-byte crossbar and header merge
egress_output       output register, skid buffer, registered ready, stall enable
icmp_builder        ICMP messages, checksums, staging buffer, 64-bit stream
table_access        core-side arbiter for management accesses, CLEAR and FENCE
axil_regs           AXI4-Lite slave, staging words, control, counter reads
sram_*              SRAM wrappers, one for each macro type
clock_gate          ICG wrapper, reset ORed into the enable, scan_en as the
                    test enable
reset_sync          two-flop reset synchronizer, logic reset delayed two
                    cycles
=================== ==========================================================

WAYS is 4, the planned value, with 20 macros and 1,024 keys, so that every
entry of the 1,024-entry context table can be reached. A way adds only 150 to
700 cells (70,677 cells at WAYS = 2 and 72,614 at WAYS = 4 on one RTL, run
a0-w2-1), so the cell count cannot choose WAYS. The block's size is its cells
and its 20 macros together.

The estimate before synthesis was about 42,000 logic cells and 8,000 flops.
The netlist of the third RTL freeze has 62,409 cells, 14,979 of them flops,
and this count replaces the estimate. The table counts each unit in a
synthesis run with the units kept apart (66,427 cells in all, because no logic
is shared across a kept border). The ingress parser is nearly half the block.
Its per-beat scans of the TCP options and IPv6 extension headers are what
keep SYNs within 18 cycles.

=================== ========== =========================================
Unit                Cells      Main content
=================== ========== =========================================
ingress_parser      28,638     option and extension-header scans of each
                               beat, walk queue of six beats, walk
icmp_builder        8,558      message build, checksums, staging buffer
axil_regs           6,516      staging words, control, counters
payload_aligner     4,990      logarithmic 32-byte rotator, header merge
header_builder      4,128      header bytes, varints, oversize and MSS
descriptor_queue    2,928      eight descriptors, admission credit
egress_output       2,386      output register, skid buffer, stall
payload_buffer      1,677      pointers, read window, capture register
mss_editor          1,669      MSS option and checksum update
table_access        1,305      management arbiter, CLEAR and FENCE
lookup_way (4)      1,274      compare and capture, four ways
connection_table    1,059      connection fields
context_table       561        bank select and capture
lookup_hash         482        four hashes
hit_select          211        hit way
oakham_encap        45         top level
=================== ========== =========================================

Scan flops, the clock tree and hold repair are added in layout and are
reported apart from the synthesized count.

Pipeline
========

A packet passes two sides. The lookup side takes one first beat every two
cycles, which is the lookup slot, and reads each table at most once in that
slot. The egress side takes descriptors from the descriptor queue at its own
pace, because a header can add up to two beats to a packet. The table below is
the path of one packet with m_axis_tready high. Cycle 0 is the handshake of its
first beat.

====== =========== =============================================================
Cycle  Stage       Work
====== =========== =============================================================
0      ingress     first beat into the input register
1      parse 0     header fields and egress charge, beat 0 written to the
                   payload buffer and queued for the option walk
2      parse 1     key completed from beat 1, charge reaches the credit, walk
                   runs from here over the stored option scans
3      hash        one hash for each way, key and entry SRAMs read
4      compare     key, VRF and valid compared in each way, result captured
5      select      lowest hit way and its hlen, all four context banks read,
                   egress charge corrected
6      context     bank selected, descriptor written, connection SRAMs read
7      connection  connection fields captured, varint lengths summed
8      decide      header length, oversize, MSS decision, reported MTU
9      readout     first payload read
10     build       header bytes registered, beat to the MSS editor
11     edit        MSS option and checksum edit
12, 13 align       crossbar in two stages, header merged
14     output      first beat valid on m_axis
====== =========== =============================================================

The pipeline latency L is 14 cycles against the limit of 18. Readout of a
packet starts only when the payload buffer holds its second beat (the ICMP
quote needs 64 bytes) and, for a SYN, the beat in which its option walk ends
(at its first MSS option, or the end of its TCP header at the latest). The
MSS decision is made when the option walk ends, which for back-to-back beats is
before cycle 9. A dropped packet is read out of the buffer and discarded beat
by beat, and the first two beats of an oversized one go to the ICMP builder.

These paths are known to be long and are cut in the RTL before the floorplan:

* key SRAM outputs through the 128-bit compare into the capture register,
* hit select to the context SRAM address across the macro field,
* the select fanout of the crossbar,
* the stall enable.

Stall
-----

All stages of both sides hold in the cycle after a beat on m_axis was
offered and refused. The stall is one register, set from m_axis_tvalid and not
m_axis_tready. It must not be taken from the registered ready alone, because a
slave may wait for TVALID before it raises TREADY. An idle engine would then
hold its pipeline and never present a beat. A one-entry skid buffer behind the
output register takes the beat that was already presented.

The stall holds the flops across the full die width in one cycle. 9,728 of
the 14,979 flops sit behind 161 clock gates, one for each stage or register
group, whose enable is the registered stall and the registered valid of the
stage, or the write select of a queue entry. Enables that depend on deep data
logic stay flop enables inside the gated groups. 2,049 flops still hold on a
flop enable that the stall drives, 791 of them in the ingress parser, 650 in
the egress output and 354 in the payload buffer. The path from the stall
register to the gate enables had 333 ps of slack at SS in synthesis, before
placement (``scripts/report_clock_gates.tcl``). The
capture registers, the output register, the skid buffer and the lite_clk
registers are not on it. An SRAM read whose data lands in a held cycle is kept
in a capture register after the macro, since the macro output is unknown in any
cycle after one with ce_in low.

Admission
---------

The latency limit holds for each packet while m_axis_tready is high, under
load too. A stream of small packets, one in two cycles, whose headers make them
three beats long would otherwise let the egress fall one cycle behind for each
packet. The ingress therefore keeps a count of the egress cycles that admitted
packets still need, and it takes a first beat only when the count lets that
packet start within 18 cycles.

The count charges each packet for its inner length behind a 36-byte header, the
longest, until the real header length is known. The real length h is 10 to 36
bytes, so the charge exceeds the real number of beats by at most one, because
36 - h is at most 26 and less than a 32-byte beat. First beats are at least two
cycles apart, so if the charge is corrected W cycles after admission, at most
W/2 packets are overcharged at any time. A packet is then admitted at the full
rate only if

    L + W/2 <= 18

and otherwise the small-packet rate falls below one lookup every two cycles
(500 lookups per 1,000 cycles).

A packet's stream can carry more or fewer bytes than its inner length claims,
and its charge is then wrong by as much as the claim. Once its last beat is
taken, the packet's last egress beat is at most 18 cycles away, so the credit
is set to 22 (18 and two later header corrections of up to two cycles) in the
second cycle after that beat, and first beats behind a stream that ran past
its claim are refused until the credit holds it. A packet then holds
admission for at most seven cycles after its last beat, where a 64-byte
packet that claimed 65,535 bytes held it for about 2,050 (review row P1).

The header length is first known after the connection read, in cycle 9. To
correct the charge earlier, each way entry holds hlen, the header length of
its packets less 10, in five bits that were reserved. Each way works out the
correction of a hit from its entry's hlen when it captures the compare result,
and the credit takes the correction of the hit way, or that of a drop, in
cycle 5.

=============================== ====== =========== =======================
Charge corrected                W      L + W/2     Cycles left for splits
=============================== ====== =========== =======================
after the connection read       10     19          none, limit broken
after the key compare (hlen)    5      16.5        1
=============================== ====== =========== =======================

The spare cycle can take one pipeline split if placed timing asks for it
(L = 15 gives 17.5). A trial with the credit run at L = 15 gave 498 lookups per
1,000 cycles, so the spare cycle is not free in practice (run
rtl-latency-1).

Two costs are charged beyond the header. A packet shorter than 32 bytes is
charged two egress cycles, because the connection stage takes at most one
packet in two cycles. An egress cycle lost while the readout waits for a late
option walk is added to the count. That includes the cycle in which the
packet moves to the decide stage when its walk ends after the readout has
gone idle, and a source pause inside a packet. Each beat that enters the walk queue
carries tables made in two cycles as it enters: the option scan of all 32
byte offsets, where an IPv6 extension-header chain entering at each 8-byte
place leads, the TCP field decisions, and the length of an option whose kind
byte ended the beat before. Beat 0 enters a start queue instead. A walk step
is then a one-hot select among the table entries, with no adder, and crosses
a beat in one step whatever the mix of options and headers. SYNs behind one
to four extension headers of every kind, order and length up to byte 159,
IPv4 options and NOP runs stay within 18 cycles when sent back to back. The block cannot check hlen
before the connection read, so
a wrong hlen only costs the latency guarantee of the packets behind it and is
counted in HLEN_MISMATCH.

Tables
======

The SRAMs are single-ported and used by lookups and by management accesses. A
lookup reads each table at most once in two cycles, so a management access
takes a free cycle and waits at most one. The core side writes all macros of
one entry in the same cycle, so a lookup sees an entry either wholly old or
wholly new.

One packet reads its way entry, its context entry and its connection entry in
different cycles, and can then wait in the descriptor queue or behind m_axis
backpressure. The connection index leaves with the packet on m_axis_tuser, and
the protection engine uses it to find its keys. FENCE therefore completes only
when every packet admitted before the command has been dropped or has had its
last beat taken on m_axis. Two cases broke an earlier rule that counted
packets from the key compare to the connection read:

* a packet that had read its connection entry and was held by m_axis
  backpressure still carried the old index,
* a packet stalled between the key read and the compare was not yet counted
  but would read the old entry.

Packets leave in the order in which they arrived, so one count serves. It is
loaded with the number of packets in flight when the command is written and
counts down as packets are dropped or retired. Packets admitted later do not
delay the fence.

Packet rules
============

The oversize check compares header length + inner length + 16 (the AEAD tag)
with max_payload, the largest UDP payload of the path. The outer IP and UDP
headers are added by later stages and differ between IPv4 and IPv6 outer
paths, so software gives the path MTU less 28 or 48 bytes and the block needs
no knowledge of the outer version. The MTU reported in an ICMP reply is
max_payload less the header length and the tag. That is the largest inner
packet that this tunnel would have carried, which is the number the sender
needs (for example, a 1500-byte IPv4 path gives max_payload 1472, and with a
20-byte header the reply reports 1436).

The inner length comes from the IP header. The header leaves before the last
beat arrives, so a stream that ends early or late cannot change it, and the
packet is marked bad on its last beat instead.

Size
====

The macro count is 12 + 2 x WAYS, which is 16 at WAYS = 2 and 20 at WAYS = 4. The areas below are
from the kit's LEF views.

================== ============== ========== ==========
Macro              Size (um)      Area (um2) Count
================== ============== ========== ==========
fakeram_256x128    16.72 x 84.0   1,404.5    WAYS + 1
fakeram7_256x34    8.93 x 42.0    375.1      WAYS
fakeram_256x64     16.72 x 42.0   702.2      5
fakeram7_128x64    16.72 x 21.6   361.2      1
fakeregfile_64x64  8.36 x 28.0    234.1      5
================== ============== ========== ==========

A way adds one key and one entry macro, 1,404.5 + 375.1 = 1,780 um2. The fixed
macros are one 256x128, five 256x64, the 128x64 and five register files, which
add up to 6,447 um2. The macro area is therefore

    6,447 + 1,780 x WAYS um2

The core is sized from the synthesized netlist at 50% utilization of cells and
macros together, and the floorplan below gives the outline for each WAYS.

The corridor in the south band carries the write bus into the payload buffer,
about 300 nets west to east, with a register stage at its middle. The
horizontal signal layers in the corridor are M4 (48 nm pitch, 20.8 tracks per
um) and M6 (64 nm pitch, 15.6 tracks per um), 36.4 tracks per um together. At
half use of both, the bus needs 300 / 18.2 = 16.5 um, about 17 um. The corridor
is planned at 20 to 25 um, which leaves room for the register stage and for
signals that cross the bus north to south.

.. include:: floorplan.rst

Clocking
========

Both clock ports are on the north edge above the centre of the macro field,
clk on M7 and s_axil_aclk one strap pitch (5.4 um) west of it on M5, each in
the middle of a gap between two M7 strap pairs. Each tree is built from its
port. The core tree runs as a designed trunk straight down from clk to the
centre of the macro field, and then as a balanced tree with bounded skew.
Trunk nets use a double-width, double-spacing rule on M5 and M6. Clock gates
sit next to their registers. The lite tree from s_axil_aclk is balanced to the
insertion delay of the core tree, because the skew between the two lands on
all management paths.

Both clocks come from one source with rising edges aligned, and lite_clk runs
at half the core rate. Paths between them are timed with the default
relationship of one core period and have no synchronizers, false paths or
clock groups. A lite_clk register samples only every second core edge, so each
signal from core_clk to lite_clk comes from a register that holds its value for
at least two core cycles. The event counters count in core_clk and are read
across the boundary.

The margins below are held by the constraints and the clock tree.

=============================== ================= ==============================
Margin                          Value             Reason
=============================== ================= ==============================
clk to s_axil_aclk arrival at   20 ps at most     the chip delivers both clocks
the ports                                         from one source
inter-clock uncertainty, setup  30 + 20 = 50 ps   port arrival difference added
inter-clock uncertainty, hold   10 + 20 = 30 ps   port arrival difference added
port registers, from the mean   47 ps at most     5% of the 943 ps B0 period
clock arrival
macro clock pins, ahead of      40 to 60 ps       hold at the macro inputs
their driving registers                           (planned)
=============================== ================= ==============================

The skew between the two clock ports is outside the block, and no check of the
block alone can see it. The constraints therefore add the 20 ps to the setup
and the hold uncertainty of all paths between core_clk and lite_clk, and the
chip must hold the port arrivals to it (see the integration notes).

The port-register window is taken from the B0 period, 47 ps rather than the
49 ps that 980 ps would allow, because the tree is frozen for B0.

Macro clock offset
------------------

Each macro data input needs 50 ps of hold in the kit's model, which is a
typical view only, so these figures are estimates. The inputs driven by
registers are counted below (wmask_in of the register files is tied high and
not counted).

==================== ======================== =========== ============
Macro                Inputs each              Count       Inputs
==================== ======================== =========== ============
fakeram_256x128      138                      WAYS + 1    690
fakeram7_256x34      44                       WAYS        176
fakeram_256x64       74                       5           370
fakeram7_128x64      73                       1           73
fakeregfile_64x64    78                       5           390
total at WAYS = 4                                         1,699
==================== ======================== =========== ============

Repaired with delay cells, at about five for each input, that would be some
8,500 cells and up to 115 ps taken from each macro input path. Instead the
macro clock pins are clocked 40 to 60 ps ahead of the registers that drive
them. The macro input paths have more than 150 ps of setup slack (planned) and
pay for the offset. The macro output paths gain the same time, which helps the
key compare, and their hold is covered by the 218 ps access time that the
kit's models give for all five macros.

Resets
======

rst_n and s_axil_aresetn are asserted asynchronously and enter their domains
through the two-flop reset_sync. All flip-flops have a synchronous reset,
because the ASAP7 scan flops have none. Data registers are not reset, and
their valid bits are. A gated register sees no edge while its enable is low, so
clock_gate ORs the domain reset into the enable.

The stage after the synchronizer closes the ports, and the logic reset follows
it two core cycles later. AWREADY, WREADY and ARREADY must come from lite_clk
registers, because 55% of the 1.886 ns lite period is longer than a core
period. The two-cycle delay contains one lite edge, so the lite side has closed
these readies before the core logic behind them is reset.

The minimum lengths in the interface specification are chosen so that a reset
is still asserted at the port when the last register that it clears has taken
it. A reset of the minimum length then runs the same sequence as a long one.

=============================================================== ============
rst_n, core_clk                                                  Core cycles
=============================================================== ============
synchronizer, when rst_n falls just after an edge and the first  3
stage resolves late
delay, in which the lite side samples the closing stage and      2
lowers the AXI4-Lite readies
clock-gate latch and register edge, in which valid bits, the     1
stall register, queue and buffer pointers, command state and
counters are cleared
total                                                            6
specification minimum                                            8
=============================================================== ============

The two cycles above the total leave room for register stages in the
distribution of the logic reset if timing needs them. The two-cycle delay is
then counted to the last stage.

=============================================================== ============
s_axil_aresetn, lite_clk                                         Lite cycles
=============================================================== ============
synchronizer, as above                                           3
clock-gate latch and register edge, in which the slave, staging  1
words, configuration and the AXI4-Lite readies are cleared
total and specification minimum                                  4
=============================================================== ============

A reset of the core domain in mid-packet ends all three streams without TLAST,
because m_axis_tvalid and icmp_axis_tvalid are low during reset and the block
cannot send a closing beat. The neighbours on the streams must therefore be
reset with rst_n and restart with a first beat. This is an integration
condition.

Vt plan
=======

======= ==============================================================
Flavour Use
======= ==============================================================
LVT     base flavour for all logic
SLVT    only on paths that need it, at most 25% of cells in A0 and B0
RVT     allowed off the critical paths
======= ==============================================================

The SLVT share is spent in the repair of A0 against 943 ps and must stay
within 25% after the B0 rounds, which can swap more cells.

Scan
====

The design has full scan. All flip-flops are scan flops, and the clock gates
are ICGs whose test enable is scan_en, so gated registers shift. In
scan_shift both clock ports run at 10 ns.

========= ========= =========================================
Chains    Clock     Length (planned)
========= ========= =========================================
0 to 13   core_clk  about 7,200 flops, about 515 a chain
14 and 15 lite_clk  about 800 flops, about 400 a chain
========= ========= =========================================

The two clocks never share a chain, so no lockup latch is needed. The flops
are swapped for scan flops after the floorplan and stitched by location after
a first global placement. Chains of one clock are balanced in length.
No chain may end on the first stage of a synchronizer, because that flop can
be metastable and would drive scan_out directly. scan_en reaches all scan
flops and clock gates and is buffered as a tree. You can check the chains with
the scan shift simulation, which shifts a pattern through each chain.

Layout of the RTL
=================

Releases 1.3 to 1.6 were made as ECOs on the routed database of release 1.2:
the length claim and the egress credit as functional ECOs, then the spare
cells, then a metal-only change through one of them. This release changes the
ICMP builder's registers, the length threshold, the option walk and the source
pause, so A0 is laid out again from the RTL of rtl/ by the whole flow, at the
outline of the third freeze, and the spare cells are added to its routed
database as before (see Spare cells). The ECO scripts and patches of those
releases (``eco/length_claim.tcl``, ``eco/egress_credit.tcl``,
``eco/threshold_slip.tcl`` and their patches) stay in eco/ outside the build,
and make runs them at commit 5483bac.

The spare stage writes the chain lengths with the spare flops in their chains,
for the scan shift simulation. ``scripts/count_eco.tcl`` counts the cells
added, removed, resized and moved, the reconnected pins and the rerouted nets
against the routed database. It reports the nets rerouted beside the edit and
the clock nets rerouted, and fails when a placed cell moved, or when the cells
added, removed or resized or the pins reconnected differ from the counts that
the stage wrote.

A0's netlist is proved equal to the RTL in two steps: the RTL against its own
synthesis, and that synthesis against the netlist. The second step must find
a copy of the netlist with one AND2 made an OR2 not equivalent. The gate
drives the D pin of a register behind an output port, so that the difference
shows at the port within a cycle. The sign-off of A0 reads the same synthesis
as its reference. Its frozen table holds A0 to the routed database of the
flow, as the next section describes.

Spare cells
===========

A0 carries spare cells from release 1.5 on, so that a fix found after the
base layers are out can be made in the metal and via layers alone. They are
added by ``eco/spare_cells.tcl`` to the routed database of the flow (run a0-w4-20),
with the settings in ``eco/spare_settings.tcl``. Every spare cell and every
net that the stage adds is named with the prefix ``spare_``. A cell is named
``spare_gNNN_KIND_I`` after its group, kind and index, and a group's tie cell
is ``spare_gNNN_tie``.

Mix
---

The group follows the cells that the two functional ECOs and the B0 rounds of
release 1.4 added or resized, counted by ``scripts/count_eco_functions.py``
from the DEFs of runs a0-w4-8, a0-eco-1, a0-eco-2 and b0-6.

========== ====== ====== ===== ============================================
Function   1.3    1.4    B0    In each group
========== ====== ====== ===== ============================================
INV        112    452    22    two INVx1 and one INVx3
BUF        14     446    51    one BUFx2 and one BUFx4
AND2       95     121    8     one AND2x2
AO21       12     127    5     one AO21x1
AO22       81     27     3     one AO22x1, which with an inverter is a 2:1
                               multiplexer
AND3       8      72     5     one AND3x1
OR2        6      73     1     one OR2x2
NOR2       14     52     3     one NOR2x1
NAND2      1      59     2     one NAND2x1
OA21       1      65     0     one OA21x2
OAI21      0      52     0     one OAI21x1
XOR2       11     50     2     one XOR2x1
XNOR2      12     18     1     one XNOR2x1
MAJ        0      17     0     one MAJx2, the carry of the credit's adders
SDFH       1      15     0     two SDFHx1, the block's own scan flop
========== ====== ====== ===== ============================================

Inverters and buffers lead the count, because a change mostly restores
polarity and drive. AND2, AO21, AO22 and AND3 carry the selects and enables
of the admission logic, and XOR2, XNOR2 and MAJ the credit's arithmetic. The
kit has no 2:1 multiplexer cell, so the AO22 stands in for one. The wider
AO32 and AO33 forms (78 in release 1.4) can be built from an AO21 and an
AND2 of the same group. One TIEHI is added for a change that needs a
constant 1. The gates are SLVT, because a metal-only change cannot swap a
threshold voltage later, and the flops and tie cells are LVT like the
block's own. A group holds 21 cells: 20 spares and the TIELO that ties them.

Budget
------

A0 of release 1.9 has 82,695 standard cells. The release 1.3 change, which
was built by hand at the gate level as a late fix would be, took 392 cells
on one side of the die. A spare budget of 1 to 3% gives 820 to 2,480 cells.
The 93 groups below hold 1,953 cells, 2.36%, which is what the distance bound
asks for with groups of this mix.

=========================== =========================
Figure (run a0-w4-20)       Value
=========================== =========================
Spare cells                 1,953 in 93 groups
Share of standard cells     2.36% of 82,695
Cell area                   233.2 um2
Share of the core           0.49% of 47,775.7 um2
Leakage at TT               19.7 uW
Flop internal power at TT   299.1 uW at 980 ps
=========================== =========================

The power comes from ``scripts/report_spares.tcl``, which reads the extracted
database at TT without an activity file. Every spare input is tied, so only
the 186 flops switch, by their clock pins.

Spread
------

A late change cuts a net and passes it through a spare, so the net gains a
detour of twice the distance to the spare. At SS, 60 um of M2 and M3 wire
carries about 10.2 fF. A BUFx2 of the group then adds 22 ps (the kit's
table, 2.2 ps per fF), and the wire itself 12.5 ps (half its resistance
times its capacitance), so 35 ps in all, under 4% of the 943 ps period. The
largest distance from any standard cell to the nearest spare of each kind is
therefore 30 um, measured along the wires (Manhattan).

The stage cuts the core into 10 by 6 tiles of 27.65 by 28.80 um, the
largest that fit under a 30 um pitch, and puts one group at the centroid of
the standard cells of each tile that holds any. Tiles over the macro field
hold none and get no group. A tile holding 100 or more registers of the
logic that has needed changes (the egress credit and admission in
descriptor_queue, the option walk and ready_q in ingress_parser, the ICMP
builder and the MSS editor) gets a group in each half that holds standard
cells instead. That makes 69 groups on the grid, the second groups of the
focus tiles among them.

A centroid does not bring every corner of its tile within 30 um, so the
stage then covers each standard cell. A cell is no further from a group's
spare of any kind than from the group's centre plus the group's spread, the
largest distance of its cells from that centre. While a cell is not covered
so, a group is added at the centroid of the uncovered cells within 10 um of
it. That adds 24 groups, mostly at the die edges and between macros.

A spare cell takes the nearest free stretch of its row, where only fill
stood, that no M1 or M2 wire or via of the held routing crosses within
0.1 um. Pins under held metal have no access point, and the router then has
to move a held net out of the way. A clear stretch is looked for up to 12 um
from the group's centre. Where none is clear, the stretch under the fewest
wires is taken, which 187 of the 1,953 cells needed. A stretch under a clock
wire is never taken, because the route holds clock wires in every round and a
spare flop under one kept a short (run a0-w4-10). No existing cell moves.
Fill and decap cells are taken out and put back around the spares.

Tie-offs
--------

Every input of a group's gates and the D input of its flops are tied low to
the net ``spare_gNNN_low`` of the group's TIELO. The outputs of the gates are
left open. The sign-off's structure check finds nothing to report on them,
so the configuration carries no allow entry for the spares: an entry that
matches no finding fails that check (run a0-spare-1).
``scripts/check_spares.py`` holds the ties, the open outputs, the group
contents and the distances to the plan, and ``make check-spares-bad`` shows
it failing on a floating input, an input on a signal and a group taken out.

Spare flops
-----------

Each group's two flops sit on an existing clock leaf and in a scan chain, so a
change that uses them needs no clock tree or scan edit. They follow an anchor
register in its chain, take its clock leaf and scan enable, and drive the scan
input of the register that followed it. Two flops keep the chain's inversion
count even. The anchor must meet three rules:

* It hangs on a leaf of the clock tree. The macro clock chains were tuned and
  take no more load (one of them went over the 60 ps clock slew limit at TT
  in a trial).
* The register after it is on the same leaf. Behind a register on a later
  leaf, the last spare flop's short scan path kept 1.2 ps of hold at FF in a
  trial.
* Its output has 100 ps of setup slack at 943 ps, because the first spare
  flop adds a pin and wire to that net. Without the rule one anchor lost
  7.8 ps on its own path.

The flops are placed with their group first, and then every group gets a leaf,
the nearest pairs of all groups and leaves first. The distance is measured from
the flops' midpoint to the nearest pin of the leaf, which is about the wire
that the route adds, and the flops follow the leaf's anchor nearest to them.
These rules decide the pairs:

* A leaf that leads back to the clk port through buffers and inverters alone
  and lies within 12 um goes ahead of every other, so that the flops run every
  cycle whatever enable a change needs. Otherwise the nearest leaf of either
  clock is taken, gated or not.
* A leaf takes one group's flops. Two far groups on one leaf drew 168 um of
  wire and 86 ps of clock slew at TT (run a0-w4-13).
* A leaf that clocks port registers takes flops only within 12 um, because a
  long added wire delays the port registers' clock. A group 52 um away left an
  input register of the management port 1.7 ps of hold at FF in a trial.
* A leaf whose driver is weaker than x10 takes flops only within the 30 um
  spare distance. A BUFx4 leaf with a group 65 um away reached 64.1 ps of
  clock slew at TT in a trial, where a BUFx12f leaf 83 um away reached 38 ps.

The groups over the north end of the macro field stand among the management
registers, so lite_clk leaves serve there. Taken one group at a time from the
nearest anchor on a core leaf, one of them hung 92 um from its leaf with
101.6 ps of clock slew at TT (run a0-w4-14).

Of the 186 flops, 118 sit on ungated core_clk leaves, 12 on lite_clk leaves
and 56 on gated core_clk leaves, one group's flops on each of 93 leaves, whose
routes the stage redraws with the new sinks. The farthest group stands
72.5 um from its leaf. At SS the flops' clock arrival lies within 10.5 ps of
the mean of the other sinks of their leaf (``scripts/report_spares.tcl``, run
a0-w4-20).

Metal-only change
=================

A fix found after A0's base layers are out is made through the spare cells,
in the metal and via layers alone. The stage finds the nets that the fix
joins by their registers and structure and stops on any that it cannot find.
It takes the nearest unused spare of each kind that it needs, moves the
inputs off the group's tie net and connects the output, routes the changed
nets with every other wire held, and writes the database without touching the
rows, so that fill and decap cells stay. It writes the counts for
``scripts/count_eco.tcl`` and adds its spares to the used list
(``build/a0/used_spares.csv``), which ``scripts/check_spares.py``,
``scripts/report_eco_paths.tcl`` and ``flow/eco_picture.py`` read. The
sign-off's frozen check then keeps base_layers, ports, pins, pin order,
outline and clock tree against the database before the change, with no
exception. ``eco/threshold_slip.tcl``, the change of release 1.6 (one OA21
into the ready of first beats), is such a stage. A0 of this release has no
spare in use, and its used list holds the header line alone.

B0
==

B0 starts from the routed and signed-off A0 database. It is reached by timing
ECO rounds, each a script on that database, and the A0 RTL and scripts stay
as they are so that make rebuilds A0.

====================================== =======================================
A round may                            Frozen
====================================== =======================================
resize cells                           floorplan and pins
swap Vt (within the SLVT share)        macros
add or remove buffers                  clock tree
move cells                             scan chains
====================================== =======================================

All rounds together may touch at most 5% of the standard-cell instances, hold
fixes included. A0 of release 1.9 has 82,695 standard cells besides its 1,953
spare cells, so the budget is 4,134 instances (``scripts/count_touches.tcl``
leaves macros, taps, fill, decaps and spares out). Each round reports its
count, is proved equivalent to the frozen netlist, and is signed off under its
own configuration ``oakham_encap_b0`` against the B0 targets.

The budget cannot lift a design that was only repaired to 980 ps. The step
from 980 to 943 ps is 37 ps, and a Vt swap at the slow corner buys about 17% of
a stage delay. At about 30 ps a stage (an estimate), one path needs seven or
eight swaps, so 4,000 touches cover some 500 disjoint paths. A repair to
980 ps stops when the slack turns positive, and in a block of 15,000 flops and
20 macros far more paths than that can be expected within 37 ps of the edge.
A0 is therefore
synthesized, placed, tree-built and repaired against 943 ps and signed off
against the 980 ps limits of A0. The B0 rounds then only take up the difference
between the repair estimate and the routed, extracted timing.

Each round marks the spare cells dont_touch, used ones too, so that no
repair sizes, swaps or moves them, and ``scripts/count_touches.tcl`` counts them apart and fails if
a round touched one. The budget's base leaves the spares out. From release
1.5 on, B0 is one round. Release 1.4's second round, run on the A0 with spare
cells, repaired 716 ends to its 35 ps margin with 7,880 changed cells, over
the budget, while round 1 alone meets 943 ps at sign-off (run b0-7), so the
second round was taken out.
