==============================
oakham_encap integration notes
==============================

oakham_encap is delivered as a hard block, and the DPU places four of them,
one for each 200G of its two 400G ports. Each instance takes packets from the
packet source on its west edge and hands them to the protection engine on its
east edge. The ICMP stream to the host also leaves on the east edge. The
management port, clocks, resets and scan ports are on the north edge. The die
is 280.80 x 177.12 um around a core of 276.48 x 172.80 um, and it contains 20
SRAM macros. The outline is frozen, and A0 and B0 share it.

These notes give what your chip must provide around the block and what the
block delivers. The ports and registers are specified in the interface
specification. Measured figures name their run. Run a0-w4-20 is the A0 of
release 1.9, the RTL of release 1.9 laid out by the whole flow on the outline
of the third RTL freeze, with the spare cells in its free sites, and run b0-14
is its B0.

Clocks
======

============= ========= ========== ========== ==========
Port          Clock     A0         B0         scan_shift
============= ========= ========== ========== ==========
clk           core_clk  980 ps     943 ps     10 ns
s_axil_aclk   lite_clk  1,960 ps   1,886 ps   10 ns
============= ========= ========== ========== ==========

clk and s_axil_aclk must come from one source with their rising edges
aligned, and s_axil_aclk must run at half the rate of clk. The block has no
synchronizer between the two domains and relies on this relation.

The arrival times of clk and s_axil_aclk at the ports of one instance must
not differ by more than 20 ps, for setup and for hold, at every corner (the
design review, row R4). The constraints of the block add these 20 ps to the
uncertainty of every path between core_clk and lite_clk, which gives 50 ps
for setup and 30 ps for hold, in both modes. A larger difference is not
covered by the sign-off of the block. You must check the limit in the chip
timing for each of the four instances.

Resets and stream neighbours
============================

The three streams follow the stream rules of the interface specification,
and packets leave in the order in which they arrived. The latency limit of 18
cycles holds only while m_axis_tready is high. Each cycle in which the
protection engine refuses a beat holds the whole pipeline, the ingress
included. m_axis does not wait for icmp_axis. A host that is slow to take ICMP
replies loses replies, and ICMP_NO_ROOM counts them.

rst_n and s_axil_aresetn are asserted asynchronously and released
synchronously inside the block. Keep each low for at least its minimum length
and keep both clocks running while either reset is low (the interface
specification, Clocks and resets). Neither reset needs timing outside the
block, because each enters a synchronizer.

A reset of the core domain in mid-packet ends all three streams without
TLAST. You must therefore reset the neighbours on the three streams together
with rst_n (the design review, row R5):

* the packet source on s_axis,
* the protection engine on m_axis,
* the host interface on icmp_axis.

After the reset every stream must restart with the first beat of a packet. If
the block is reset without its neighbours, a neighbour joins the start of one
packet to the rest of another.

A core reset keeps the table contents. A management reset clears the
configuration registers, so ICMP_TTL, ICMP_SOURCE_V4 and ICMP_SOURCE_V6 must
be written again after s_axil_aresetn. An access that was under way when
either reset was asserted must be repeated (the interface specification,
Reset during a command).

Tables and the fence
====================

All table accesses go through the staging words and COMMAND. Wait until busy
(STATUS bit 0) is low before you write the staging words or a command,
because both are refused while busy. After power-up the table contents are
unknown, so run CLEAR before you enable traffic.

Load a tunnel in this order, so that a lookup cannot hit a way entry whose
context or connection is not loaded yet:

#. Write the connection entry with WRITE_CONNECTION. Set max_payload from the
   path MTU as the interface specification, Connection table, gives (a
   1,500-byte IPv4 path gives 1,472).
#. Write the context entry with WRITE_CONTEXT.
#. Write the way entry with WRITE_WAY. Set hlen from the header length of the
   connection and context, as the interface specification, Lookup ways,
   gives (an 8-byte DCID, Quarter Stream ID 4 and context ID 200 give a
   19-byte header and hlen 9).

To delete a tunnel, go in the reverse order. Clear the valid bit of the way
entry first, then release the context index, and the connection index last.

One packet reads its way, context and connection entries in different cycles,
which can lie far apart while it waits in the block. Before you reuse a way
entry, a context index or a connection index, write a FENCE command and wait
for busy to clear. The same applies before the protection engine is given new
keys for a connection index, because packets admitted earlier may still carry
that index in m_axis_tuser. FENCE finishes when every packet accepted before
it has been dropped or has had its last beat taken on m_axis (the interface
specification, Commands). It therefore lasts as long as the protection engine
holds m_axis_tready low.

A live entry can be rewritten in place, for example to change max_payload.
The macros of one entry are written in the same cycle, so a packet sees
either the old entry or the new one.

Port timing
===========

Budgets
-------

A budget is the delay that the chip may spend outside the block, counted from
the mean clock arrival at the registers of the block. For an input it runs
from the clock edge to the arrival at the port. For an output it is the time
that the chip needs from the port to its capturing register. Each budget
applies to both directions of its interface.

============================ ========== ======== ========== ==========
Ports                        Clock      Budget   A0         B0
============================ ========== ======== ========== ==========
s_axis_* (ingress)           core_clk   40%      392.0 ps   377.2 ps
m_axis_* (egress)            core_clk   45%      441.0 ps   424.4 ps
icmp_axis_* (ICMP)           core_clk   50%      490.0 ps   471.5 ps
s_axil_* (AXI4-Lite)         lite_clk   55%      1,078.0 ps 1,037.3 ps
============================ ========== ======== ========== ==========

The AXI4-Lite budget is a share of the lite period. The minimum external
delay is zero on every port, for hold. Each input is assumed to be driven by
a BUFx4_ASAP7_75t_R and each output to see 5 fF. In the functional mode
scan_en is held low and the scan ports have no budget. In scan_shift every
port has 50% of the 10 ns shift period.

Share used by the block
-----------------------

The table gives the worst path of each interface at the B0 period, at SS
with the routed parasitics of B0 (run b0-14), as ``make reports`` writes it for
a database
(``scripts/report_port_budgets.tcl``). Left is the part of the period that
the budget leaves to the block. Used is left less the slack, so it holds the
path from the port to the first register or from the clock pin of the last
register to the port, the setup time of the register, the 30 ps uncertainty
and the offset of the register clock from the mean arrival, with the OCV
derates.

=============== ========== ========== ====== ========== =========================================
Ports           Left       Used       Share  Slack      Worst path
=============== ========== ========== ====== ========== =========================================
ingress in      565.8 ps   512.9 ps   90.7%  52.9 ps    s_axis_tvalid to the ingress ready register
ingress out     565.8 ps   463.0 ps   81.8%  102.8 ps   the egress stall register to s_axis_tready
egress in       518.7 ps   432.8 ps   83.5%  85.8 ps    m_axis_tready to the egress output register
egress out      518.7 ps   367.3 ps   70.8%  151.4 ps   the core reset synchronizer to m_axis_tvalid
ICMP in         471.5 ps   343.6 ps   72.9%  127.9 ps   icmp_axis_tready to the ICMP output register
ICMP out        471.5 ps   246.6 ps   52.3%  224.9 ps   the ICMP output register to icmp_axis_tuser
AXI4-Lite in    848.7 ps   346.2 ps   40.8%  502.5 ps   s_axil_wdata to the write data register
AXI4-Lite out   848.7 ps   372.8 ps   43.9%  475.9 ps   the read data register to s_axil_rdata
=============== ========== ========== ====== ========== =========================================

The in rows are the inputs of each interface and the out rows its outputs,
without s_axil_aclk and s_axil_aresetn. The slack is what the block leaves in
this run. It is not part of the budget, and a later run may spend it, so your
design must keep within the budget.

Pins
====

The pins stand on three edges of the die, and the south edge has none. The
LEF abstract gives every pin shape. The positions below are pin centres in
run a0-w4-20, in die coordinates from its south-west corner, and B0 keeps
them.

=========== ================================ ====== ================== =====================
Side        Ports                            Pins   Layers             Place
=========== ================================ ====== ================== =====================
west        s_axis_*                         307    M4 (186), M6 (121) y 40.67 to 84.75 um
east        m_axis_*, icmp_axis_*            402    M4 (239), M6 (163) y 61.31 to 151.74 um
north       s_axil_aw*, w*, b*, ar* and r*   106    M5, M7             x 1.02 to 25.88 um
north       clk                              1      M7                 x 153.68 um
north       s_axil_aclk                      1      M5                 x 148.28 um
north       rst_n                            1      M7                 x 187.66 um
north       s_axil_aresetn                   1      M5                 x 98.27 um
north       scan_in[15:0], scan_out[15:0]    32     M5, M7             x 139.74 to 142.99 um
north       scan_en                          1      M7                 x 63.25 um
=========== ================================ ====== ================== =====================

The 143 pins of the north edge are vertical pins on M5 and M7, and those of
the west and east edges are horizontal pins on M4 and M6. The egress and ICMP
pins share the east edge. The 75 ICMP data and control pins stand between
y 61.31 and 151.74 um, and the 16 icmp_axis_tuser pins between y 61.33 and
66.88 um. Both clock ports stand above the centre of the macro field,
each in a gap between two M7 supply straps, so that the clock trunk runs
straight down from clk.

Signals of the block use M1 to M7, and M8 and M9 carry its power mesh.

Power
=====

The block is fed from the top through its M9 straps, which are the supply
pins of the abstract. The abstract blocks M1 to M8 over the whole die and
leaves M9 free between the supply pins, so that the mesh of the chip can land
on them. The mesh of the block has 2.0 um straps on a 10 um pitch on
M8 (horizontal) and M9 (vertical). VSS straps are centred at 7.16 + 10k um
and VDD straps at 10.16 + 10k um, in die coordinates, on both layers.

The chip must land its bumps on the sites below, which are the power sources
of the sign-off of the block. Each site is a 16 um square pad on an M9 strap
of its rail, and the bumps of each rail stand on a 40 um grid.

====== ======= ================================ ================================
Rail   Bumps   x                                y
====== ======= ================================ ================================
VDD    28      30.16 + 40i um, i = 0 to 6       30.16 + 40j um, j = 0 to 3
VSS    35      7.16 + 40i um, i = 0 to 6        7.16 + 40j um, j = 0 to 4
====== ======= ================================ ================================

The static drop limit of the specification, 3% on each rail, is the limit of
the block alone. It is counted from these bump sites down to the cells. The
drop of the chip grid above the bumps adds to it, so your grid must keep its
own drop within what the chip budget leaves after the block takes its 3%.

The drop of the block is 2.02% on VDD and 1.89% on VSS in the A0 sign-off of
run a0-w4-20, and 2.08% and 1.94% in the B0 sign-off of run b0-14, at the
workload's power at TT. The figures rest on the SRAM
models, so they are estimates.

Scan
====

================ ===== =====================================================
Port             Dir   Function
================ ===== =====================================================
scan_en          in    high in scan_shift, low in the functional mode
scan_in[15:0]    in    chain inputs, ignored in the functional mode
scan_out[15:0]   out   chain outputs, low in the functional mode
================ ===== =====================================================

Every flop of the block is a scan flop. The routed layout of run a0-w4-20
holds 15,314 of them in 16 chains, and the 186 spare flops among them stand
in pairs behind their anchor registers, in the chains of their leaf's clock
(``doc/spare_cells.csv`` gives the chain of each):

========= ============ ================ ========
Chains    Clock port   Flops a chain    Flops
========= ============ ================ ========
0 to 13   clk          1,025 to 1,056   14,499
14, 15    s_axil_aclk  401 and 414      815
========= ============ ================ ========

Chain i runs from scan_in[i] to scan_out[i]. Shift runs at 100 MHz on both
clock ports with scan_en high. No chain mixes core_clk and lite_clk flops, so
the chains contain no lockup latches. scan_en is buffered inside the block and
also drives the test enable of the clock gates, so gated registers shift.
Each flop takes its scan input from the inverted output of the one before it.
A pattern tool that reads the routed netlist accounts for this, but a pattern
written by hand must allow for it.

Spare cells
===========

A0 and B0 carry 93 groups of spare cells for a late change in the metal and via
layers alone (the plan, Spare cells). Every spare cell and net is named with
the prefix ``spare_``, and ``doc/spare_cells.csv`` lists each spare cell with
its kind, master, place and orientation, and each spare flop with its clock
leaf and scan chain. ``make views`` writes the same list beside the views of
each revision. A group holds two INVx1, one INVx3, a BUFx2, a BUFx4, NAND2,
NOR2, AND2, AND3, OR2, AO21, OA21, OAI21, AO22, XOR2, XNOR2 and MAJ gates (all
SLVT), a TIEHI and two scan flops (SDFHx1), with one TIELO that ties them. Every
standard cell has a spare of each kind within 29.2 um, measured along the
wires, against the plan's 30 um (run a0-w4-20). No spare is in use: every
input is tied and every gate output open. A change that takes a spare marks it
in the used column of ``doc/spare_cells.csv``, and the stage writes the same
list to ``build/a0/used_spares.csv``, which holds its header line alone today.
The B0 rounds touch no spare cell.

To make a late change with them:

1. Pick the spares from the list, in the group nearest the logic that you
   change. The kit has no 2:1 multiplexer cell, so use the AO22 with an
   inverter.
2. Take each input that you need off the group's net ``spare_gNNN_low`` and
   connect it to its signal. Connect the output to the loads that the change
   gives it. Inputs that the function does not use stay on the tie net.
3. Route only the nets that changed, with every other wire held, and leave
   every cell, fill and decap cell in place.
4. Hold the result to the released A0 with the sign-off's frozen check,
   keeping ``base_layers``, as ``make metal-trial`` does for one spare input.

A spare flop takes the clock leaf and scan enable of the register that it
follows in the chain, so its clock, scan enable, scan input and inverted
output are wired already. Use its D input for the new state and its QN
output for the new logic. QN also feeds the next scan input, so a pattern
tool must read the changed netlist. Of the 186 spare flops, 130 sit on leaves
that run every cycle and 56 on leaves behind a clock gate, which clock only
while that gate is enabled (run a0-w4-20). Twelve of the first kind are on
lite_clk leaves, among the management registers, and serve a change in that
logic. The list gives the leaf of each.

A detour to a spare 30 um away adds about 35 ps at SS to the net that it
cuts. A path with less setup slack than that at 943 ps needs a spare closer
to it or a stronger driver.

Hand-off views
==============

The Makefile writes the views of each revision from its routed database with
``make views``, for A0 and for B0. Each corner is written in a session of its
own.

============ ================================= ==========================================
View         Files                             Content
============ ================================= ==========================================
LEF          oakham_encap.lef                  abstract with signal pins, supply pins
                                               on M9 and blockages on M1 to M8
Liberty      oakham_encap_ss.lib,              timing model of the functional mode at SS
             oakham_encap_tt.lib,              (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
             oakham_encap_ff.lib               (0.77 V, 0 C)
netlist      oakham_encap.v,                   routed netlist without supplies and
             oakham_encap_power.v              without fillers, decaps and taps, and
                                               with supplies and every cell for LVS
SPEF         oakham_encap_ss.spef, _tt, _ff    parasitics of the routed wires per corner
SDC          oakham_encap_func.sdc,            constraints of the two modes at the
             oakham_encap_scan_shift.sdc       period of the revision
GDS          oakham_encap.gds                  layout merged with the kit's cells
spare list   spare_cells.csv                   every spare cell with its kind and place,
                                               and the leaf and chain of each spare flop
============ ================================= ==========================================

Note these limits of the views:

* The SRAM macros have one timing view, at 0.7 V and 25 C, which is read at
  every corner. Every figure and Liberty arc that involves a macro is an
  estimate, at TT and FF as much as at SS.
* The kit has one extraction model, so the three SPEF files hold the same
  wire parasitics.
* The scan outputs have no arcs in the Liberty views, because scan_en holds
  them low in the functional mode.
* The kit has no layout for the SRAM macros. The GDS holds them as empty
  cells under their LEF names, and your merge must fill them.

Both revisions have the same LEF abstract, because the floorplan is frozen.

A0 and B0
=========

B0 is made from the routed A0 database by timing ECO rounds. A round may
resize cells, swap Vt, add or remove buffers and move cells, and each round is
proved equivalent to the frozen netlist. The netlist function, pins, outline,
macros, power grid, clock tree and scan chains are the same in both
revisions.

============================ ======================= =======================
Item                         A0                      B0
============================ ======================= =======================
core_clk period              980 ps                  943 ps
lite_clk period              1,960 ps                1,886 ps
database                     routed A0               A0 after the ECO rounds
SDC and Liberty views        written at 980 ps        written at 943 ps
============================ ======================= =======================

B0 round 1 on the database of run a0-w4-20 (run b0-14) found no setup or hold
violation at 943 ps on the router's extraction, which gave 37.6 ps of setup
and 3.6 ps of hold. It resized no cell, added no buffer, moved none and
swapped no Vt, so it touched 0 of A0's 82,695 standard cells with the spare
cells left out, and no spare cell. B0's sign-off at 943 ps gives +46.5 ps of
setup and +4.8 ps of hold (run b0-14).
The README gives the sign-off figures of each revision.

