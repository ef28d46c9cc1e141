===========
eco-route-1
===========

Run eco-route-1 is a study on release 1.3's functional ECO
(``eco/length_claim.tcl``), run again on the routed base of run a0-w4-8 with
the detailed route held to the changed nets and the nets that must move for
them. It decided how release 1.4's ECO routes. Its databases are trials and
are not signed off, and ``eco/length_claim.tcl`` itself was left as release
1.3 wrote it, so that make rebuilds release 1.3's A0 bit for bit.
Every figure below is the ECO stage's own report at 943 ps, setup at SS and
hold at FF on the router's extraction, and the count of ``make eco-count``.
The ECO stage, rerun unchanged on the same base with 8 threads, gave release
1.3's log and count again, so the trials compare with it directly.

Cause
=====

Release 1.3's ECO added 392 cells and 392 nets and took out the wires of 152
nets whose pins changed. The router then rerouted 1,031 nets that the edit
does not touch, 9 clock nets among them, two of them above the leaves
(the nets clknet_2_0__f and clknet_6_2__f of the trunk among them).

The global route is not the cause. Its incremental run ended with an
overflow on two horizontal gcell edges at x 63 to 65 um, y 39 and 44 um,
inside the keep select of the new cells, and it rerouted the nets there in
further passes. Guides and wires read before and after it show that it
changed the guides of the 544 changed nets alone and no other net's guide or
wire. Accepting the overflow gave the same count and timing.

The detailed route is. Before it ran, only 7 untouched nets were shorted to
the new cells' nets, all on M2. After its first iteration 785
violations stood, 511 of them between two untouched nets: the router
reroutes whole windows around each new wire, the nets that it moved then meet
each other, and later iterations spread the change. The 1,031 nets changed
on every signal layer, M2 849, M3 883, M4 697, M5 489, M6 313 and M7 169 (a
net can change on several). Half lie within 2.0 um of a new cell, 90% within
5.8 um, and the furthest 47 um away.

Trials
======

Each trial is the whole ECO stage with one change to its detailed route, on
the same base. A held net has wire type FIXED for the route, and clock nets
over the new cells stay free where the row does not hold them.

============================================ =================== =================== ===================
Detailed route                               Beside the edit     Setup at 943 ps     TNS
============================================ =================== =================== ===================
Every wire free (release 1.3), seeds 0, 1, 2 1,031, 1,052, 1,012 -2.2, -2.1, +0.3 ps -2.2, -2.1, 0 ps
Untouched nets dont_touch                    1,031               -2.2 ps             -2.2 ps
Changed nets routed first                    1,075               -1.5 ps             -1.5 ps
Untouched nets routed first                  1,037               -9.1 ps             -13.8 ps
Route without timing                         932                 -52.2 ps            -106.4 ps
New cells legalized one site apart           1,018               -12.6 ps            -21.7 ps
Every untouched net held                     no route                                11 pins shut in
Held but nets over new cells on M1 to M3     160                 -34.1 ps            -88.2 ps
Held beyond 0.5 um of new cells              669                 -21.1 ps            -49.9 ps
Held beyond 2 um, clock nets held            870                 -31.3 ps            -58.9 ps
Held beyond 5 um, clock nets held            904                 -22.1 ps            -40.3 ps
Held over new cells, spacing under 20 ps     223                 -5.1 ps             -6.9 ps
Same, clock nets held, seeds 0, 1            228, 221            -9.5, -3.9 ps       -12.0, -3.9 ps
Same, spacing under 35 ps, seeds 0, 1, 2     259, 269, 252       -4.0, -3.2, -5.1 ps -7.9, -3.8, -9.0 ps
Same, spacing under 50 ps                    436                 -22.6 ps            -53.0 ps
Spacing under 35 ps, cells one site apart    408                 -17.0 ps            -30.0 ps
============================================ =================== =================== ===================

Holding the untouched wires cuts the moved nets to a sixth, but the late new
nets then run beside held wires at the least spacing. Their coupling doubles
(3.6 fF against 7.1 fF on the output of claim_cell_591, an AND3 on the
worst path), and the worst path, which runs through the change from the beat
register to ready_q, lost 32 ps. Freeing more neighbours along
their guides changed nothing, while a rule of double spacing on those nets
alone brought setup back to within 1 to 5 ps of the free route. Room around
the new cells made both routes worse. Hold stayed at +4.7 ps in every trial.

Fix
===

``eco_detailed_route`` in ``eco/common.tcl`` routes the trial ECO here and
release 1.4's ECO (``eco/egress_credit.tcl``). It gives
changed nets with less than 35 ps of setup slack before the route a rule of
double spacing on M2 to M7, holds every routed wire but the signal nets that
cross a new or resized cell on M1 to M3, always holds clock nets, and
restores the wire type after the route. A route that leaves violations frees
the held signal nets at them and within a margin that grows by 1 um a round,
and goes on, up to five rounds. The trial ECO stage also wrote its counts of
removed and resized cells (none), which ``scripts/count_eco.tcl`` now judges
together with their lists, and the count reports the nets rerouted beside the
edit and the clock nets rerouted. The stage prints:

::

    route: wires of 152 nets taken out
    route: 45 changed nets under 35 ps of setup slack get double spacing
    route: 79903 routed nets held, 850 left free over the changed cells
    report: 0 violations left by the detailed router
    report: after: setup -4.0 ps, TNS -7.9 ps, 3 failing ends, hold 4.7 ps

The first route left no violation, so no round ran. With spacing under 20 ps
one round freed 117 held nets around 2 violations and the route then closed.

======================================= ================ ================
Figure                                  Release 1.3      Held route
======================================= ================ ================
Cells added, removed, resized, moved    392, 0, 0, 0     392, 0, 0, 0
Pins reconnected                        20               20
Nets rerouted                           1,183            411
Nets rerouted beside the edit           1,031            259
Clock nets rerouted                     10               1
Furthest moved net from a new cell      47 um            18 um
Router's violations                     0                0
Setup at 943 ps, SS                     -2.2 ps          -4.0 ps
TNS at 943 ps                           -2.2 ps          -7.9 ps
Hold at FF                              +4.7 ps          +4.7 ps
Detailed route, ECO stage               21 s, 35 s       36 s, 47 s
======================================= ================ ================

The one clock net that still reroutes is the leaf of ready_q, which takes
the new register's clock pin. The 259 nets lie on M2 to M7 (M2 191, M3 226,
M4 208, M5 155, M6 93, M7 59), half within 0.2 um of a new cell and all but
one within 10 um. The netlist and the scan chain lengths equal release 1.3's
byte for byte, so the proof of release 1.3's A0 holds for it.

Equivalence bad case
====================

``make equivalence-a0-bad`` changes one AND2 of A0's netlist into the OR2 of
the same drive and threshold and runs the second step of the proof on it,
which must fail. On release 1.3's A0 the script took _085355_, the AND2 at
the D pin of u_axil.s_axil_rvalid, which drives the port s_axil_rvalid. The
proof found the difference at that port and named the gate as the suspect,
in 7 s of the checker and 13 s for the target. The same job on the unchanged
netlist proved it equal in 3 s. The first choice, the first AND2 at any
register's D pin (_064556_, in the header builder), named the gate as the
suspect but found no trace to a port, and gave no answer (exit 2) after 522 s
of its 600 s budget, so the script now takes a register behind an output
port.

Not checked
===========

Neither the trial A0 nor a B0 built on it went through the sign-off, and
timing at 980 ps was not reported. B0's round 1 still routes with every wire
free. The spacing rule stays on the nets in the database, so a later route
keeps it. Release 1.4's own figures are in a0-eco-2.rst.
