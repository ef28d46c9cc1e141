=============================
oakham_encap interface
=============================

oakham_encap takes inner IPv4 and IPv6 packets with a VRF tag on a 256-bit
AXI4-Stream, finds the tunnel context by a hashed lookup of the VRF and the
destination address, and sends each packet east behind a QUIC short header
and an HTTP/3 DATAGRAM frame. Oversized packets are dropped and answered by
ICMP on a 64-bit stream to the host. TCP SYNs have their MSS option clamped.
Software loads the tables over AXI4-Lite.

This document gives everything that is seen at the ports and registers. The
pipeline, clocking, floorplan and the reasons behind the rules are in the plan.

Clocks and resets
=================

============== ============ ====================================================
Port           Clock        Function
============== ============ ====================================================
clk            core_clk     packet clock, 980 ps in A0 and 943 ps in B0
s_axil_aclk    lite_clk     management clock, exactly half of clk, from the same
                            source, rising edges aligned with rising edges of clk
rst_n          core_clk     core domain reset, active low, asserted asynchronously
s_axil_aresetn lite_clk     management domain reset, active low, asserted
                            asynchronously
============== ============ ====================================================

Both resets are synchronized inside the block and released synchronously.
rst_n must stay low for at least 8 core cycles and s_axil_aresetn for at least
4 lite cycles (8 core cycles). Both clocks must run during reset.

A reset of the core domain clears every packet in flight, the descriptor
queue, the payload and ICMP buffers, the command state and the event
counters. Table contents are kept. A reset of the management domain clears
the AXI4-Lite slave, the staging registers and the configuration registers.
The other domain keeps running in both cases.

While the core domain is in reset, s_axis_tready, m_axis_tvalid and
icmp_axis_tvalid are low. While either domain is in reset, s_axil_awready,
s_axil_wready and s_axil_arready are low, and no AXI4-Lite transfer is
accepted. The block closes its ports before the logic behind them is reset,
so no transfer is ever taken into logic that is in reset. Each domain is out
of reset from the fifth rising edge of its clock after its reset input rises,
and a release that meets a clock edge may take one edge more. s_axis_tready
rises at that edge of clk. s_axil_awready, s_axil_wready and s_axil_arready
rise at the first rising edge of s_axil_aclk at which both domains are out of
reset. An access in the first cycle after a ready rises is served normally.

A reset of the core domain in mid-packet ends every stream without TLAST. The
neighbours on all three streams must be reset with rst_n, and every stream
restarts with a packet's first beat (see the integration notes).

Modes
=====

========== ==========================================================
Mode       Use
========== ==========================================================
func       normal operation, scan_en low
scan_shift scan_en high, both clock ports at 10 ns, 16 scan chains
========== ==========================================================

scan_in[15:0], scan_out[15:0] and scan_en are the scan ports. Chains 0 to 13
hold core_clk flops and chains 14 and 15 hold lite_clk flops. In func mode
scan_en must be low and scan_in is ignored.

Ports
=====

Ingress (west side, core_clk)
-----------------------------

================= ===== ===== =====================================================
Port              Dir   Width Function
================= ===== ===== =====================================================
s_axis_tdata      in    256   packet bytes, byte 0 of the beat in bits 7:0
s_axis_tkeep      in    32    byte enables, bit n for byte n
s_axis_tlast      in    1     last beat of the packet
s_axis_tuser      in    16    VRF, read on the first beat of a packet only
s_axis_tvalid     in    1     beat valid
s_axis_tready     out   1     beat accepted when tvalid and tready are high
================= ===== ===== =====================================================

Egress (east side, core_clk)
----------------------------

================= ===== ===== =====================================================
Port              Dir   Width Function
================= ===== ===== =====================================================
m_axis_tdata      out   256   frame bytes, byte 0 first on the wire
m_axis_tkeep      out   32    byte enables, all ones but on the last beat
m_axis_tlast      out   1     last beat of the frame
m_axis_tuser      out   20    side band, see below
m_axis_tvalid     out   1     beat valid
m_axis_tready     in    1     beat taken when tvalid and tready are high
================= ===== ===== =====================================================

=============== ============= ===============================================
m_axis_tuser    Beat          Meaning
=============== ============= ===============================================
7:0             first         connection index
13:8            first         header length in bytes (10 to 36)
18:14           first         packet-number offset (1 + DCID length)
19              last          bad packet: stream length differs from IP length
=============== ============= ===============================================

Bits that a beat does not carry are zero. A one-beat frame carries both sets.

ICMP to host (east side, core_clk)
----------------------------------

================= ===== ===== =====================================================
Port              Dir   Width Function
================= ===== ===== =====================================================
icmp_axis_tdata   out   64    message bytes, byte 0 in bits 7:0
icmp_axis_tkeep   out   8     byte enables, all ones but on the last beat
icmp_axis_tlast   out   1     last beat of the message
icmp_axis_tuser   out   16    VRF of the dropped packet, on every beat
icmp_axis_tvalid  out   1     beat valid
icmp_axis_tready  in    1     beat taken when tvalid and tready are high
================= ===== ===== =====================================================

Management (north side, lite_clk)
---------------------------------

AXI4-Lite slave with a 12-bit byte address and 32-bit data. There is no
AxPROT. Addresses are word aligned (bits 1:0 are ignored).

=================== ===== ===== =================================================
Port                Dir   Width Function
=================== ===== ===== =================================================
s_axil_awaddr       in    12    write address
s_axil_awvalid      in    1
s_axil_awready      out   1
s_axil_wdata        in    32
s_axil_wstrb        in    4     byte strobes, honoured on every writable register
s_axil_wvalid       in    1
s_axil_wready       out   1
s_axil_bresp        out   2     OKAY (0) or SLVERR (2)
s_axil_bvalid       out   1
s_axil_bready       in    1
s_axil_araddr       in    12    read address
s_axil_arvalid      in    1
s_axil_arready      out   1
s_axil_rdata        out   32
s_axil_rresp        out   2     OKAY (0) or SLVERR (2)
s_axil_rvalid       out   1
s_axil_rready       in    1
=================== ===== ===== =================================================

The slave takes one write and one read at a time. A write needs both the
address and the data; the two may arrive in either order or together. The
response follows the handshake by at least one lite cycle. A read of an
unmapped address returns zero with SLVERR, and a write to it or to a read-only
register has no effect and returns SLVERR.

Clock, reset and scan (north side)
----------------------------------

clk, s_axil_aclk, rst_n, s_axil_aresetn, scan_en (in), scan_in[15:0] (in) and
scan_out[15:0] (out).

Stream rules
============

These hold on all three streams, in both directions.

* TVALID, once high, stays high with TDATA, TKEEP, TLAST and TUSER unchanged
  until the beat is taken.
* TKEEP is all ones on every beat but the last, and on the last it is
  contiguous from byte 0 and not zero.
* The block raises TVALID without waiting for TREADY, and a slave may wait
  for TVALID before it raises TREADY.

The block accepts the first beat of a packet at most once every two cycles.
It accepts later beats of a packet at up to one a cycle. It lowers
s_axis_tready while its payload buffer is full, while a first beat would
exceed the latency limit, in the cycle after a refused beat on m_axis, while
eight packets are in flight, while the option walk still holds two
earlier packets or its queue of beats is full, and for first beats in up to
six cycles after the last beat of a packet whose stream length differs from
its inner length (see Inner length and stream length).

Tables
======

Each table is held in single-port SRAMs that are shared by lookups and by
management accesses. A lookup has priority, and because a lookup reads each
table at most once in two cycles, a management access waits at most one
cycle for its slot. Every macro of one entry is written in the same core
cycle, so a lookup sees an entry either wholly old or wholly new.

Lookup ways
-----------

WAYS ways (4 in this build; the parameter allows 2 to 6) of 256 entries each.
Each way is a key word of 128 bits and an entry word of 34 bits at the same
index.

Key word: the destination address in network order, address byte j in bits
8j+7:8j. An IPv4 destination a.b.c.d is stored as ::ffff:a.b.c.d (bytes 0 to 9
zero, bytes 10 and 11 0xff, bytes 12 to 15 a, b, c, d).

=========== ====== ==========================================================
Entry bits  Field  Meaning
=========== ====== ==========================================================
0           valid  entry in use
16:1        vrf    VRF of the key
26:17       ctx    context index (0 to 1023)
31:27       hlen   header length of this entry's packets minus 10 (0 to 26)
33:32       -      reserved, written as zero and ignored
=========== ====== ==========================================================

hlen must equal the header length (see Header) minus 10, for the connection
and context that the entry points to. The block uses hlen only to account for egress time ahead of the
connection read. A packet whose real header length differs is still sent
correctly and counted in HLEN_MISMATCH, but the latency limit is then not
guaranteed for the packets behind it.

Hash
----

The lookup key is 18 bytes: k[0] to k[15] are the destination address bytes
0 to 15 as stored in the key word, k[16] is VRF bits 7:0 and k[17] is VRF
bits 15:8. Way w reads index

    h_w = XOR over i = 0 to 17 of rotl8(k[i], (i * m_w + w) mod 8)

where rotl8 rotates a byte left and m_w is 1, 3, 5, 7, 2 and 6 for ways 0 to
5. A packet hits way w when the entry at h_w is valid, its VRF equals the
packet's VRF and the key word equals the destination. Software must never
store one key in two ways. If it does, the lowest numbered hitting way wins.

Context table
-------------

1,024 entries of 64 bits in four banks of 256. Context index c is held in bank
c[9:8] at address c[7:0].

=========== ============ =====================================================
Bits        Field        Meaning
=========== ============ =====================================================
27:0        qsid         Quarter Stream ID
55:28       cid          context ID
63:56       conn         connection index
=========== ============ =====================================================

Connection table
----------------

256 entries, each a 128-bit DCID word and a 64-bit parameter word.

DCID word: DCID bytes 0 to 15, byte j in bits 8j+7:8j.

=========== ============ =====================================================
Bits        Field        Meaning
=========== ============ =====================================================
31:0        dcid_tail    DCID bytes 16 to 19, byte 16 in bits 7:0
36:32       dcid_len     DCID length, 0 to 20; 21 to 31 are taken as 20
50:37       max_payload  largest UDP payload allowed on the path, in bytes
63:51       mss_clamp    largest MSS left in a SYN, 0 disables clamping
=========== ============ =====================================================

max_payload is the path MTU less the outer IP and UDP headers (28 bytes for an
IPv4 path and 48 for an IPv6 path), and software sets it accordingly.

Header
======

A forwarded packet leaves as the header followed by the inner packet.

================== ============= ==============================================
Bytes              Value         Meaning
================== ============= ==============================================
0                  0x43          short header, fixed bit, 4-byte packet number
1 to D             DCID          D = dcid_len
D+1 to D+4         0             packet-number placeholder
D+5                0x31          DATAGRAM frame with length
D+6 to D+7         0x40 | L      two-byte varint, L = bytes that follow it
then               qsid          minimal varint of 1, 2 or 4 bytes
then               cid           minimal varint of 1, 2 or 4 bytes
then               inner packet
================== ============= ==============================================

A minimal varint has 1 byte below 64, 2 bytes below 16,384 and 4 bytes
otherwise. The header length is 8 + D + the two varint lengths, 10 to 36
bytes. L is the two varint lengths plus the inner length. The packet-number
offset on m_axis_tuser is D + 1.

Packet rules
============

Inner packet
------------

The IP version is the high nibble of byte 0. The inner length is the IPv4
total length (bytes 2 and 3) or 40 plus the IPv6 payload length (bytes 4 and
5). A packet is malformed when:

* its version is neither 4 nor 6,
* an IPv4 header length (IHL) is below 5, or its total length is below
  4 x IHL,
* the stream ends before byte 19 (IPv4) or byte 39 (IPv6).

A malformed packet is dropped and counted in DROP_MALFORMED.

A packet that is not malformed is looked up by its VRF and destination. A miss
is dropped and counted in DROP_MISS. A hit is oversized when header length +
inner length + 16 exceeds max_payload. An oversized packet is dropped, counted
in DROP_OVERSIZE, and answered by ICMP.

Every other hit is sent on m_axis with as many bytes behind the header as the
stream carried. When that count differs from the inner length, the last beat
has m_axis_tuser[19] set and the packet is counted in BAD_LENGTH. The length
varint is taken from the inner length in both cases.

MSS clamping
------------

A forwarded TCP segment with SYN set (with or without ACK) has its MSS option
clamped. The TCP header is found behind the IPv4 header and its options, or
behind any chain of IPv6 hop-by-hop (0), routing (43), destination options
(60) and fragment (44) headers. A fragment other than the first (IPv4 fragment
offset or IPv6 fragment offset not zero) has no TCP header and is not clamped.

The options are walked from byte 20 of the TCP header to its data offset.
Kind 0 ends the walk, kind 1 is one byte, and every other kind has a length
byte. A length below 2, or one that runs past the data offset, ends the walk
with nothing clamped. The first MSS option (kind 2, length 4) is clamped: when
mss_clamp is not zero and the MSS is above it, the MSS is replaced by
mss_clamp and the TCP checksum is updated as RFC 1624 gives
(HC' = ~(~HC + ~m + m')). The packet is counted in MSS_CLAMPED.

An option of kind 2 with a length other than 4 is skipped like any other
option. A SYN with a data offset below 5 is sent unclamped. The extension
headers are followed in any order, and an IPv4 first fragment (MF set, offset
zero) is clamped like a whole packet. A SYN that the stream cuts short is
still clamped when its MSS option lies wholly within the bytes carried, and it
leaves with the bad-packet flag.

A forwarded SYN whose TCP header ends beyond packet byte 159 is sent
unclamped and counted in MSS_TOO_DEEP, provided its TCP flags lie within
bytes 0 to 159.

ICMP replies
------------

An oversized IPv4 packet is answered by ICMPv4 type 3 code 4 and an IPv6
packet by ICMPv6 type 2 code 0. The message is a whole IP packet:

* IPv4: version 4, IHL 5, TOS 0, total length, identification 0, flags and
  offset 0, TTL from ICMP_TTL, protocol 1, header checksum, source
  ICMP_SOURCE_V4, destination the inner source address. Then type 3, code 4,
  checksum, two zero bytes, and the next-hop MTU in two bytes.
* IPv6: version 6, traffic class 0, flow label 0, payload length, next header
  58, hop limit from ICMP_TTL, source ICMP_SOURCE_V6, destination the inner
  source address. Then type 2, code 0, checksum over the pseudo-header, and
  the MTU in four bytes.
* Both then quote the first 64 bytes of the inner packet, or all of it when
  the stream carried fewer.

Each message takes its TTL and source address from ICMP_TTL and
ICMP_SOURCE_V4 or ICMP_SOURCE_V6 as they stand when the builder takes the
dropped packet's first beat, 14 cycles or more after its handshake on s_axis.
A write to these registers, or a management reset, while a reply is on its way
therefore gives that reply either the old values or the new ones, each
register whole, and its checksums always match its bytes. Which of the two it
gets is free.

The reported MTU is max_payload less the header length and the 16-byte tag
(0 when max_payload is less than the header length + 16), the largest inner
packet that the tunnel would have carried. The messages
leave on icmp_axis, eight bytes a beat, with the dropped packet's VRF on
icmp_axis_tuser.

Messages are staged in a buffer of 128 words of 8 bytes. The builder writes
one message at a time, which takes up to 20 core cycles. A reply is not sent,
and is counted in ICMP_NO_ROOM, when its message does not fit in the free
words at the time its packet is dropped, or when the builder is still writing
the previous message. A reply is always sent when its packet's first beat
comes 32 or more cycles after the first beat of the previous oversized packet,
not counting stall cycles or pauses of the source inside that packet, and its
message fits in the 128 words less those of earlier replies not yet taken when
that first beat is accepted. Like the latency limit, this is not guaranteed
behind a packet counted in HLEN_MISMATCH. A word is freed when its beat is
taken on icmp_axis. Traffic on m_axis never waits for icmp_axis.

Latency and rate
================

The latency from the handshake of a packet's first beat on s_axis to its first
beat valid on m_axis is at most 18 cycles while m_axis_tready is high and the
source offers the packet's beats back to back. A first beat is only accepted
when the egress can start its packet within that limit. A packet cannot leave
before its second beat (or its last) has arrived, and its readout also waits
for the beat that holds a TCP segment's flags, the beat in which a SYN's
option walk ends (at its first MSS option or the end of its TCP header at the
latest) and the beat that holds the first byte of an IPv6 packet's last
extension header. When one of these would lie beyond byte 159 or past the end
of the stream, the readout waits for the beat of bytes 128 to 159 or the last
beat instead, whichever comes first. A pause of the source before any of these
beats adds to its latency. With one lookup every two cycles and 32 bytes a
cycle, the block carries 530 Mpps and 271 Gb/s at 943 ps.

Egress credit
-------------

The egress sends packets in their order of admission. A packet is ready at its
pipeline base, 14 cycles after the handshake of its first beat, and then
holds the egress for its egress cycles: its output beats when forwarded, its
readout beats when dropped, and at least two in either case. The egress
therefore finishes the packets admitted so far at the latest, over every packet
k, of the ready cycle of k plus the egress cycles of k and of every packet
behind it. The block keeps that finish time as a count of cycles from now, the
credit, and takes a first beat only when the credit after the current cycle is
at most 18. The rule that the credit follows is that it is never below the real
finish time, and the invariant that follows from it is:

    In every cycle in which s_axis_tready is high while the next beat is a first
    beat, the egress sends the last beat of every packet admitted before that
    cycle within 17 cycles, so that a packet admitted in that cycle starts
    within 18.

Cycles in which m_axis_tready holds the egress (the stall) and cycles that the
credit does not count, below, are left out of both counts. The events that move
the credit are these.

=================================== =============================================================
Event                               Credit
=================================== =============================================================
counted cycle                       falls by one, never below zero
stall                               held, like every other stage
slip: the readout waits for a late  held, because the finish time moves out with the wait. A
option walk, or the source pauses   pause in the cycle before a stall is held in the first counted
                                    cycle after it
charge lands, two cycles after the  raised to the larger of itself and the base (11 cycles, 12 when
first-beat handshake                the source paused in that cycle), plus the charge: the beats of
                                    the inner length behind a 36-byte header, (inner length + 67)
                                    / 32 rounded down
charge not yet landed               the packet admitted two cycles before must fit in what is left
                                    of the limit after the cycle of its admission, counted or not,
                                    with the charge and header correction that land in it, less a
                                    header correction in the next cycle, so its own length is held
                                    to a threshold when the next first beat is offered
slip in the cycle after an          no first beat is taken in the next cycle, since the threshold
admission                           of the packet just admitted counted that cycle down
header correction lands, four       lowered by the difference between the charged and the real
cycles after the second beat, five  egress cycles (0 to 2) of the oldest packet whose correction has
after an only beat                  not landed, but never below the later credit
length mismatch                     set to 22 in the second cycle after the last beat (see below)
FENCE, table writes                 none, since management accesses never stop the egress
=================================== =============================================================

A packet is charged in the same way whether it will be dropped or not. Every
packet is corrected in the cycle in which the key compare shows its outcome,
four cycles after the handshake of its second beat or five after its only
beat. A hit is corrected to its output beats behind the header length of the
matching way's entry, and a miss or a malformed packet to its readout beats.
Back-to-back packets that each hold the egress for two cycles, forwards and
drops in any mix, are therefore taken at one first beat every two cycles, and
drops of more than two readout beats at one every readout beat. A correction can only shorten the
packets that go through the corrected one. A packet behind it that was charged
from its own base, or less than the correction above it, finishes no earlier
than that base allows. The block therefore keeps a second count, the later
credit: the finish time of the packets behind the oldest uncorrected one, as if
the packets ahead of them had left. It counts down with the credit and takes
the same charges. A correction lowers the credit to no less than the later
credit. A correction lands at most four cycles after the handshake of its
packet's second beat, or five after its only beat, and first beats come at
least two cycles apart, so at most one packet stands behind the corrected one. The later credit is
therefore cleared with each correction.

The threshold is loaded in the cycle of an admission and assumes that the next
cycle counts. When that next cycle is held by a slip, s_axis_tready stays low for
a first beat in the cycle after it, so the next packet waits one cycle and is
judged against the credit, which by then holds the charge of the packet ahead.
Without this rule a 64-byte packet admitted two cycles ahead of a 33-byte one
let the latter leave in 19 cycles (review row P8).

A wait of the readout for the option walk is counted only when it happens, so
no credit stands for it when the packets behind a SYN are admitted. The block
therefore takes no first beat while the walk still holds two earlier packets,
which leaves the walk room to end before the readout needs it.

An oversized hit is corrected as if it were forwarded, while its readout
carries only its own beats, so up to two cycles of its header stay in the
credit until they are counted down. In a mix of many oversized drops this
lowers the rate of the packets behind them (4.6% in
``tests/cases/review_oversize_rate.txt``), and it never makes a packet late.
Back-to-back oversized drops of 64 bytes are taken at one first beat every
four cycles behind a 36-byte header and every three behind a 10-byte one.

Inner length and stream length
------------------------------

The block charges each admitted packet for the egress cycles that its inner
length needs behind the longest header, and corrects the charge once the
header length is known. The stream can carry more or fewer bytes than the
inner length claims. Such a packet is forwarded with the bad-packet flag and
counted in BAD_LENGTH, or dropped as a miss, as oversized or as malformed, and
its charge is too high or too low by up to the whole claim (about 2,050 cycles
for a 64-byte packet that claims 65,535 bytes).

Once the last beat of such a packet is taken, its egress time is no longer
counted from the claim. The block knows then that the packet's last egress
beat is at most 18 cycles away, so it sets the egress count to 22 cycles (18
and up to two later header corrections of two cycles each) in the second
cycle after the last beat, whatever the count held. Until then, no first beat
is taken behind a stream that ran past its inner length. This is the same for both
families, for every byte count of the last beat and for forwarded and dropped
packets.

The table gives s_axis_tready for a first beat offered behind such a packet,
with cycle 0 the handshake of its last beat, m_axis_tready high and none of
the other holds under Stream rules.

============ =============================================================
Cycle        First beat
============ =============================================================
1            refused when the last beat carried bytes beyond the inner
             length, otherwise as the count allows (a one-beat packet is
             never followed in the next cycle)
2            refused when the stream carried more bytes than the inner
             length, otherwise as the count allows
3 and 4      refused
5 and 6      taken only when header corrections of earlier packets, still
             held in the count, land in cycles 3 to 5
7            taken
============ =============================================================

So a packet whose inner length differs from its stream holds admission for at
most seven cycles after its last beat while m_axis_tready is high. Cycles in
which m_axis_tready is low, or in which the egress waits for a late option
walk, are not counted. A packet whose stream matches its inner length is
charged and admitted as before. A packet whose version is neither 4 nor 6 is
treated here as if bytes 2 and 3 held its inner length, except that a first
beat in cycle 2 behind a one-beat one is taken as the count allows.

Registers
=========

================ ======= ====== ==================================================
Name             Address Access Function
================ ======= ====== ==================================================
ID               0x000   RO     0x4F45_0100 + WAYS
STATUS           0x004   RO     bit 0 busy, bit 1 core domain in reset (seen
                                only by a read accepted in the last two lite
                                cycles before a core reset closes the port, so
                                software cannot poll it)
COMMAND          0x008   RW     table command, see below
ICMP_TTL         0x00C   RW     bits 7:0 TTL and hop limit of replies, reset 64
DATA0 to DATA15  0x010   RW     staging words 0 to 15 (0x010 to 0x04C)
ICMP_SOURCE_V4   0x050   RW     IPv4 source of replies, address byte 0 in bits
                                7:0, reset 0
ICMP_SOURCE_V6   0x054   RW     IPv6 source of replies, four words 0x054 to
                                0x060, address byte 4n in bits 7:0 of word n
RX_PACKETS       0x080   RO     first beats accepted on s_axis
TX_PACKETS       0x084   RO     last beats taken on m_axis
DROP_MISS        0x088   RO     packets dropped on a lookup miss
DROP_OVERSIZE    0x08C   RO     packets dropped as oversized
DROP_MALFORMED   0x090   RO     packets dropped as malformed
ICMP_SENT        0x094   RO     last beats taken on icmp_axis
ICMP_NO_ROOM     0x098   RO     replies not sent for lack of buffer room
MSS_CLAMPED      0x09C   RO     SYNs whose MSS was lowered
MSS_TOO_DEEP     0x0A0   RO     SYNs passed unclamped, TCP header beyond byte 159
BAD_LENGTH       0x0A4   RO     packets sent with the bad-packet flag
HLEN_MISMATCH    0x0A8   RO     hits, oversized ones too, whose hlen differed
                                from the header length
CMD_REJECTED     0x0AC   RO     commands refused because one was busy
================ ======= ====== ==================================================

Bits that the tables do not name read as zero.

Counters are 32 bits, wrap, and are cleared only by rst_n. They count in
core_clk and every event is counted once. A read that meets an increment in
the same cycle returns the value before or after it; the order is free.

Byte data in staging words follow the table layouts, with table bit n in
staging word n / 32, bit n mod 32. A read command writes the staging words of
its table layout, unnamed bits as zero, and leaves the other staging words as
they were.

Commands
--------

============ ====== =========================================================
COMMAND bits Field  Meaning
============ ====== =========================================================
3:0          op     operation
6:4          way    way number for way operations
17:8         index  entry index (ways and connections use bits 7:0)
31           busy   read only, same as STATUS bit 0
============ ====== =========================================================

==== ================ ==========================================================
op   Name             Action
==== ================ ==========================================================
1    WRITE_WAY        key word from DATA0 to DATA3, entry word from DATA4 and
                      DATA5 bits 1:0
2    READ_WAY         same layout, into the staging words
3    WRITE_CONTEXT    context word from DATA0 and DATA1
4    READ_CONTEXT     into DATA0 and DATA1
5    WRITE_CONNECTION DCID word from DATA0 to DATA3, parameter word from DATA4
                      and DATA5
6    READ_CONNECTION  into DATA0 to DATA5
7    CLEAR            writes zero key and entry words at every index of every way
8    FENCE            waits for every packet accepted before it to leave
==== ================ ==========================================================

A write to COMMAND, whatever its strobes, starts the operation that the
register holds after the write and sets busy in the same lite cycle as the
write response. Busy clears when the operation has finished, and for a
read the staging words hold the result by then. A way number of WAYS or more,
or an unknown op, finishes at once with nothing done. A write to COMMAND while
busy is refused with SLVERR, does nothing, and is counted in CMD_REJECTED.
Writes to the staging words while busy are refused with SLVERR too, so the
words that a command reads are stable until it finishes.

A read and a write of one register whose handshakes fall in one lite cycle,
counting the later of AW and W for the write, are served read first: the read
returns the value before the write. A read of COMMAND in the cycle of a
command write therefore shows the old command and busy still low. A read
whose handshake comes one lite cycle later or more returns the new value.

CLEAR writes a zero key word and a zero entry word to each index, one index
of every way at a time, in cycles that lookups leave free, so a READ_WAY after
it returns zeros. It takes at most 512 core cycles. A
lookup during CLEAR sees each entry either before or after its clear. Context
and connection entries are left as they are. Every other command but FENCE
finishes, with busy clear, within 12 core cycles of its write handshake,
unless it waits behind an earlier one (see Reset during a command).

FENCE finishes when every packet whose first beat was accepted before the
core domain took the command (at most four core cycles after the write
handshake) has either been dropped, with its reply handed to the ICMP
builder, or had its last beat taken on m_axis. Packets accepted later never
delay it, because packets leave in the order in which they arrived. Software must issue a FENCE
after it invalidates a key, context or connection entry and before it reuses
that index, here or in the protection engine.

Reset during a command
----------------------

A command that is running when rst_n is asserted is abandoned: busy clears
and a table write may or may not have taken place. A command that is running
when s_axil_aresetn alone is asserted finishes in the core domain, but busy
and the staging words are reset, so the result of a read is lost. A command
written while the earlier one still runs in the core domain runs after it,
and busy stays set until both have finished.

An AXI4-Lite transfer that has not had its response when s_axil_aresetn is
asserted gets none. Such a transfer still acts as it would have with its
response, except one whose last handshake falls in the last lite cycle before
the port closes, which does nothing. A command so written runs to its end in
the core domain, but one that still waits there behind an earlier command may
or may not run. A transfer that was accepted before a reset of the core
domain alone still gets its response, because AXI4-Lite does not let a valid
signal fall. In every case software must repeat the access after the reset.

Payload buffer
--------------

Packet beats wait in a 64-beat buffer until their lookup is done. A beat is
never read in the cycle in which it is written. When the buffer is full,
s_axis_tready is low. This is internal, and only the flow control is seen at
the ports.
