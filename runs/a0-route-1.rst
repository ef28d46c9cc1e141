==========
a0-route-1
==========

The first runs of the whole flow to a routed, filled database and GDS at
WAYS = 4, made with ``make route`` and repaired against 943 ps. The RTL was
still changing between runs. The figures below are from the last run, on a
netlist of 71,901 cells and 14,152 registers by the synthesis report, in a
core of 274.75 x 171.72 um. The earlier runs of the day, on netlists of
53,170 to 53,551 cells, decided the settings and are described where they
did.

Results by stage
================

Setup is at the slow corner with the OCV derates and uncertainty of the
constraints, and hold is at the fast corner. Before the trees the clocks are
ideal. The routed figures come from the router's own extraction, read back
as SPEF for both corners.

=================== ========= ========= ========= =========== ========== ===========
Stage               Setup 943 Setup 980 Hold      Overflow    Router DRC Cell area
=================== ========= ========= ========= =========== ========== ===========
Detailed placement  +17.0 ps  +54.0 ps  +29.8 ps                         11,563 um2
Clock trees         +6.8 ps             +10.0 ps
Global route        -10.6 ps            +1.0 ps   2 tracks
After its repair    +7.1 ps             +10.0 ps  3 tracks
Routed, extracted   +34.7 ps  +62.6 ps  +4.6 ps               0          12,116 um2
=================== ========= ========= ========= =========== ========== ===========

TNS is 0 at every stage above but the first global route. The cell area
counts standard cells without fillers and taps, and the macros add 13,565
um2. The routed design has 82,937 such cells, of which 14.3% are SLVT (7.9%
after placement), and 4,592 hold buffers. The overflow is over the reduced
capacity, on two gcell edges, where the router still had free tracks.

Placement repair
================

``flow/detail_place.tcl`` now repairs setup at 943 ps before it legalizes.
On the first netlist of the day this took the placed slack from -217.2 ps to
+15.4 ps at 943 ps and +34.1 ps at 980 ps, with 10.3% SLVT. No endpoint fails
after placement, so there is no list of RTL paths to hand back. The worst
routed paths, all met, are these.

====================================== ==================================== ======== ======
Start                                  End                                  Slack    Cells
====================================== ==================================== ======== ======
``u_header.decide_mss_offset[0]``      ``u_header.csum_sum[15]``            +34.7 ps 26
``u_icmp.ram_wdata[24]``               ``u_icmp.body_sum[22]``              +37.1 ps 25
``s_axis_tvalid`` (input port)         ``u_ingress.ready_q``                +40.4 ps 17
``u_ingress.span_held[6]``             ``u_ingress.queue_table[1603]``      +41.3 ps 22
====================================== ==================================== ======== ======

The checksum sums of the header builder and the ICMP builder are carry
chains, and they limit the period now, with the ingress port path behind
them. In earlier runs of the day the MSS option walk of the ingress parser
(``u_ingress.next_select`` to ``u_ingress.walk_position``, 30 cells, +23.6
ps) and the 32-bit event counters (``u_axil.counter``, +26.5 to +46.2 ps)
led the list.

Clock trees
===========

The first tree was built in one call on the trunk, the six gate nets and the
lite_clk port. The gated registers then arrived about 250 ps after the rest,
because the gates stood at the leaves of the main tree with their own trees
below them. Hold repair added 14,000 cells and still ended at -191 ps.
Building the gate trees first, so that the main tree counts the delay behind
each gate, gave a spread of 60 ps over all core_clk registers before repair.

The macros were first hung on the nets of the register tree nearest to their
clock pins. Their long wires slowed the whole tree from 279 to 367 ps and
moved it away from lite_clk, after which hold repair added 5,500 cells. A
spine buffer of their own under the trunk head cured both.

Late arrivals at the registers of the routed design, in ps:

=========== ========= ========= ========= =========
Clock       Corner    Earliest  Latest    Mean
=========== ========= ========= ========= =========
core_clk    slow      244.9     268.7     258.1
lite_clk    slow      263.7     276.0     273.3
core_clk    fast      150.4     169.9     158.0
lite_clk    fast      156.0     164.1     162.0
=========== ========= ========= ========= =========

lite_clk got four delay buffers at its port in the tree stage, which left it
8.1 ps before core_clk on placement estimates, and one more on the global
wires, after which it lay 11.0 ps after core_clk. Routed, it lies 15.2 ps
after core_clk at the slow corner and 4.0 ps at the fast one, so the buffer
added on the global wires overshoots. The 1,074 core_clk registers on port
paths lie within 9.9 ps of their mean arrival and the 101 lite_clk ones
within 3.0 ps, both on placement estimates, against the 47 ps that the
specification allows.

Macro clock advance
===================

The first tuning aimed at 40 to 60 ps on placement estimates, and the routed
advance then fell 4 to 33 ps short. The tree now adds buffers until each
macro clock is at most 72 ps ahead on placement estimates, and the global
routing stage retunes to 48 to 62 ps on its wires. In this run the tree left
the macros 56.8 to 70.1 ps ahead. On the global wires the retuning took 8
buffers out and put 5 in over two rounds, and ended at 46.1 to 63.2 ps. The
routed advance of the macro clocks over their input registers is:

========================================== ==============
Macros                                     Routed advance
========================================== ==============
``g_way[0..3].u_way.u_key_ram``            49.5 to 52.0
``g_way[0..3].u_way.u_entry_ram``          54.9 to 56.7
``u_context.g_bank[0]``, ``[1]``, ``[3]``  45.7 to 52.5
``u_context.g_bank[2]``                    36.6
``u_connection.u_dcid_ram``                50.1
``u_connection.u_param_ram``               57.4
``u_icmp.u_stage_ram``                     57.5
``u_payload.g_slice[0..4]``                41.4 to 56.6
========================================== ==============

Nineteen of the twenty macros are 40 to 60 ps ahead once routed, and all lie
within 36.6 to 57.5 ps. In the run before, on a smaller netlist, twelve were
inside and the range was 36.8 to 68.4 ps. The routed branches do not move by
the same amount for every macro, and one chain buffer moves a macro by 15 to
20 ps, so tuning on estimates alone does not always hold the 20 ps window.
Eight hold buffers drive macro inputs in the routed design.

Routing
=======

Global routing with the stock capacity reduction (0.25 on every layer, 0.5
on M2 and M3 in a trial) left 108 tracks of overflow, mostly on M6 in the
1.08 um gaps between the key and entry RAMs. Trials at global route only
gave these overflows:

============================ ======== ==================================
Reduction                    Overflow Router's tightest area
============================ ======== ==================================
M2, M3 0.5 and M4 to M7 0.25 108      101%, none of the die over 100%
M2, M3 0.3 and M4 to M7 0.15 18       106%, 1.1% of the die over 100%
M2 0.4 and M3 to M7 0.1      0        120%, 1.7% of the die over 100%
M2 to M7 0.1                 2        120%, 1.7% of the die over 100%
============================ ======== ==================================

The third was taken. On the later netlists it leaves one to three tracks
over the reduced capacity, as does a reduction of 0.3 on M2. The first detailed route left 21 markers, all
spacing between the M8 and M9 straps of the two rails, which stood 0.4 apart
where the LEF asks 1.0 for wires of that width. The straps now stand 1.0
apart, the feed points moved with them (``doc/floorplan.rst``), and detailed
routing ends with no marker. The antenna check found no violation, as the
kit has no antenna rules. 21 um of the trunk and spine wiring, near pins,
was written at the least width.

Partial sign-off
================

Partial runs of the sign-off, such as ``signoff run
signoff/oakham_encap.toml --only slack,electrical,clocks --out
build/signoff_check``, were made on three routed databases of the day and
on the last one. The sign-off extracts afresh and times at the A0 period of
980 ps.

=========== =================================================================
Database    Result
=========== =================================================================
first       slack FAIL: hold in the shift mode -50.1 ps at the slow corner,
            ``scan_in[13]`` to the first flop of its chain. electrical FAIL:
            32 scan ports without a buffer
second      slack PASS (36 items), setup +70.3 ps, hold +3.6 ps. clocks PASS
            (16 items), skew 16.9 ps, port skew 11.2 ps, clock slew 30.3 ps.
            electrical FAIL: ``scan_port_buffer845/Y``, a BUFx2 on
            ``scan_out[0]``, 328 ps of slew against 320 ps
third       slack PASS (36 items), setup +91.2 ps, hold +7.7 ps. electrical
            PASS (13 items)
=========== =================================================================

After the first, the placement stage gave each scan port a buffer and the
tree stage repaired hold once more with the shift mode constraints. After
the second, the scan port buffers became BUFx4 and the global routing stage
runs ``repair_design`` before its timing repair. The floorplan check then
found that setup repair in placement had taken out scan enable buffers and
joined branches of 93 flops, so the tree is now kept from repair. That
change and new RTL gave the run in the tables; its sign-off result is given
under Not checked.

Run times
=========

============================ ==========
Stage                        Wall time
============================ ==========
Floorplan                    2 s
Scan swap and global place   4 s
Detailed placement           11 s
Clock trees and repair       41 s
Global route and repair      16 s
Detailed route (8 threads)   173 s
Fillers, final, extraction   11 s
GDS merge                    11 s
============================ ==========

The whole ``make route`` took 4 min 46 s with synthesis. Detailed routing
took 12 s on an early netlist and about 3 min in the last runs, most of it
on the macro clock nets, whose pins stand behind the macro obstructions.

.. image:: a0-route-1.png

The picture is made by ``flow/route_picture.tcl`` (``make route-picture``)
from the final DEF and shows the wiring on M4 to M7.

Not checked
===========

The sign-off run on the database that the tables above describe gave slack
PASS (36 items, setup +69.3 ps at the slow corner and 980 ps, hold +4.9 ps
at the fast corner, also in the shift mode), clocks PASS (16 items, skew
21.9 ps, port skew 12.2 ps, clock slew 25.5 ps) and electrical PASS (13
items). By its mean arrivals lite_clk lies 18.2 ps after core_clk at the
slow corner and 1.1 ps at the fast one.

One more ``make route`` was made after an unused setting was taken out of
``flow/settings.tcl``, on RTL that had changed again (72,614 cells, 14,176
registers). It gave +47.3 ps of setup at 943 ps and +69.5 ps at 980 ps, +8.3
ps of hold, no router marker and three tracks of overflow, but only ten
macros 40 to 60 ps ahead, with the key RAMs of ways 2 and 3 and context bank
1 at 28.5 to 29.6 ps. The sign-off was not run on that database.

The routed timing in the tables is the router's own extraction. No DRC or
LVS deck was run on the merged GDS. No metal fill was added, since the kit
has no fill rules, and the M5 density window of the technology LEF is not
checked. Equivalence of the routed netlist was not run, nor was the static
drop analysed. The four input ports ``s_axil_araddr[1:0]`` and
``s_axil_awaddr[1:0]`` drive nothing in this netlist, and the router's timer
lists them as unconstrained endpoints once the trees are built.
