==============================
oakham_encap integration notes
==============================

oakham_encap is delivered as a hard block, and the DPU places four of them,
one for each 200G of its two 400G ports. Each instance sits between the
packet source on its west edge and the protection engine on its east edge,
with the ICMP stream to the host also on the east edge. The management port,
clocks, resets and scan ports are on the north edge, with both clock ports at
its middle. This note lists what the chip must provide around the block. The
ports and registers are specified in the interface specification.

Clocks
======

clk and s_axil_aclk must come from one source with their rising edges aligned,
and s_axil_aclk must run at exactly half the rate of clk. No synchronizer sits
between the two domains, so the block relies on this relation.

The arrival times of clk and s_axil_aclk at the ports of one instance must not
differ by more than 20 ps, for setup and for hold, at every corner. The
constraints of the block add these 20 ps to the uncertainty of all paths
between core_clk and lite_clk, so a larger difference is not covered by its
sign-off. You must check this limit in the chip timing, for each of the four
instances.

In scan_shift both clock ports run at 10 ns.

Port timing
===========

The budgets below are the delays that the chip may spend outside the block,
counted from the mean clock arrival at the registers of the block. For an
input it is the time from the clock edge to the arrival at the port. For an
output it is the time that the chip needs from the port to its capturing
register.

============================ ========== =========== ============ ============
Ports                        Clock      Budget      A0 (980 ps)  B0 (943 ps)
============================ ========== =========== ============ ============
s_axis_* (in and out)        core_clk   40%         392 ps       377 ps
m_axis_* (in and out)        core_clk   45%         441 ps       424 ps
icmp_axis_* (in and out)     core_clk   50%         490 ps       472 ps
s_axil_* (in and out)        lite_clk   55%         1,078 ps     1,037 ps
scan_in, scan_out in func    core_clk   50%         490 ps       472 ps
============================ ========== =========== ============ ============

The AXI4-Lite budget is taken against the lite period (1,960 ps in A0 and
1,886 ps in B0). Each input is assumed to be driven by a BUFx4_ASAP7_75t_R
and each output to see 5 fF. rst_n and s_axil_aresetn need no timing outside
the block, because each enters a synchronizer.

Resets
======

Both resets may be asserted at any time, and they are released synchronously
inside the block. Keep each low for at least its minimum length and keep both
clocks running while either reset is low (the interface specification, Clocks
and resets).

A reset of the core domain in mid-packet ends all three streams without TLAST.
The neighbours on the three streams must therefore be reset together with
rst_n:

* the packet source on s_axis,
* the protection engine on m_axis,
* the host interface on icmp_axis.

After the reset each stream must restart with the first beat of a packet. If
you reset the block without its neighbours, a neighbour joins the start of one
packet to the rest of another.

A core reset keeps the table contents. A management reset clears the
configuration registers, so ICMP_TTL, ICMP_SOURCE_V4 and ICMP_SOURCE_V6 must
be written again after s_axil_aresetn. An access that was under way when
either reset was asserted must be repeated (the interface specification,
Reset during a command).

Streams
=======

The three streams follow the stream rules of the interface specification,
and packets leave in the order in which they arrived. Two points concern the
design of the neighbours.

The latency limit of 18 cycles holds only while m_axis_tready is high. Each
cycle in which the protection engine refuses a beat holds the whole pipeline
of the block, and the ingress as well.

m_axis never waits for icmp_axis. A host that is slow to take ICMP replies
loses replies, which are counted in ICMP_NO_ROOM.

Programming
===========

All table accesses go through the staging words and COMMAND. Before you
write the staging words or a command, wait until busy (STATUS bit 0) is low,
because both are refused while busy.

After power-up the table contents are unknown. Run CLEAR before you enable
traffic, so that no way entry is valid.

To add a tunnel, load its entries in this order, so that a lookup never hits
a way entry whose context or connection is not loaded yet:

#. Write the connection entry with WRITE_CONNECTION. Set max_payload from the
   path MTU as the interface specification, Connection table, gives (a
   1500-byte IPv4 path gives 1472).
#. Write the context entry with WRITE_CONTEXT.
#. Write the way entry with WRITE_WAY. Set hlen from the header length of the
   connection and context, as the interface specification, Lookup ways,
   gives (an 8-byte DCID, Quarter Stream ID 4 and context ID 200 give a
   header of 8 + 8 + 1 + 2 = 19 bytes and hlen 9).

To delete a tunnel, go in the reverse order. Clear the valid bit of the way
entry first with WRITE_WAY. Then release the context index, and the connection
index last.

Before you reuse a way entry, a context index or a connection index, write a
FENCE command and wait for busy to clear. This also applies when the
protection engine is given new keys for a connection index, because packets
admitted earlier may still carry that index. FENCE waits for packets held by
m_axis backpressure too, so it can take as long as the protection engine holds
TREADY low.

A live entry can be rewritten in place, for example to change max_payload.
The macros of an entry are written in one cycle, so a packet sees either the
old or the new entry.

Scan
====

================ ===== =======================================================
Port             Dir   Function
================ ===== =======================================================
scan_en          in    high in scan_shift, low in func
scan_in[15:0]    in    chain inputs, ignored in func
scan_out[15:0]   out   chain outputs
================ ===== =======================================================

Chains 0 to 13 hold core_clk flops and are shifted on clk. Chains 14 and 15
hold lite_clk flops and are shifted on s_axil_aclk. Both clocks run at 10 ns
in shift. No chain mixes the two clocks, so the chains contain no lockup
latches. scan_en is buffered inside the block and also drives the test enable
of the clock gates. The chain lengths are planned in the plan, Scan, and the
routed netlist gives the final ones.

Power
=====

The block is fed from the top on M9, and its signals use M1 to M7. Its
static drop is held to 3% on each rail from its M9 sources down. The drop in
the chip grid above the block adds to this, so the chip grid must stay
within the rest of the chip budget.

Hand-off views
==============

The Makefile builds the hand-off views of each revision from its routed
database. A0 and B0 are both delivered, each with a full set of views.

========= ===================================================================
View      Content
========= ===================================================================
GDS       layout merged with the cells and macros of the kit
LEF       abstract with signal and supply pins and routing obstructions
Liberty   timing model of the block for each sign-off corner
netlist   Verilog netlist of the routed database, scan chains included
SPEF      parasitics extracted from the routed database
SDC       constraints of the block for func and scan_shift
========= ===================================================================
