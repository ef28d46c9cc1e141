=======
a0-w4-5
=======

The routed A0 of commit 614af4d: the admission credit counts source pauses
(review row P2), the scan_en tree takes root buffers above its leaves, the
clock tree delays early registers that feed macro inputs, and the clock ECO
routes the nets of the router's violations again.

====================================== ============
Figure                                 a0-w4-5
====================================== ============
Synthesized cells                      62,909
Utilization at the scan swap           50.29%
Registers delayed for macro hold       14, on 5 leaves
Setup after the clock tree             +27.6 ps
Setup at 943 ps, global route          +12.4 ps
Router violations after detailed route 1
Setup at 943 ps, routed                -3.3 ps (TNS -4.5 ps)
Setup at 980 ps, routed                +33.7 ps
Hold at FF, routed                     +2.3 ps
Router violations left                 2
Macro advance                          44.3 to 56.9 ps
====================================== ============

The pause fix added 500 cells in synthesis (62,909 against 62,409), which is
within what one synthesis differs from the next. The clock ECO took out 85
hold buffers before macro inputs and routed their nets again, and setup fell
from +12.4 ps on global wires to -2.8 ps. Two violations stayed through three
reroutes of their nets:

::

    violation type: Rect Only
        srcs: net:clk
        bbox = (153.6320, 177.0240) - (153.7280, 177.0880) on Layer M7
    violation type: Metal Spacing
        srcs: net:macro_clock6902 inst:u_context.g_bank\[2\].u_bank_ram.u_macro
        bbox = (149.8410, 174.5760) - (149.8940, 174.6960) on Layer M4

The port net clk carried the trunk's 0.16 um rule on M7 and ended on the
0.032 um port pin, which made a shape that is not a rectangle. The port net
now keeps the default rule (commit 00df851). The macro clock net at
context bank 2 came back the same way each time it was routed alone.

a0-w4-6
=======

Commit 5981854, from the same placement with the port net on the default rule.
Routing the nets of every cell within 3 um of a lasting violation again made
new violations nearby (4 became 5 over two passes), so the clock ECO now
routes the nets of the violations once and, where a violation stays, every
signal net again from its global route. That took about 4 minutes and left
none.

====================================== ============
Figure                                 a0-w4-6
====================================== ============
Setup after the clock tree             +30.5 ps
Setup at 943 ps, global route          +11.9 ps
Global route overflow after repair     5 tracks (3 on M2, 3 on M6
                                       before repair)
Router violations after detailed route 0
Violations after the clock ECO         4, then 0 after every net
                                       was routed again
Setup at 943 ps, routed                +7.9 ps
Setup at 980 ps, routed                +44.9 ps
Hold at FF, routed                     +6.5 ps
Macro advance                          45.6 to 57.6 ps
Cells after routing                    79,724
Cell area after routing                12,181.2 um2
SLVT share                             8.61%
====================================== ============

``make reports`` on it:

::

    report: pass  starting_utilization (50.29% of the core, limit 49 to 51%)
    report: pass  slvt_share (8.61% of standard cells, limit 25%)
    report: pass  clock_mean_gap (means 11.2 ps apart, limit 20 ps)
    report: pass  macro_advance (every macro 40 to 60 ps ahead)
    report: FAIL  macro_hold g_way[0].u_way.u_entry_ram.u_macro (limit 5% of input pins)
    ...
    report: FAIL  macro_hold u_icmp.u_stage_ram.u_macro (limit 5% of input pins)
    report: pass  macro_hold_total (33 of 2019 pins behind a hold buffer, limit 5% of input pins)

The clock ECO found the four way entry RAMs 57.5 to 59.5 ps ahead, over the
top of its 44 to 57 ps window, and weakened their last buffers to about 51
ps. Their inputs then kept 3 of 44 hold buffers each (6.8%), and the ICMP RAM
8 of 73 (11.0%). The parameter RAM fell to 3 of 74 (4.1%). A window that
reaches 59 ps would have left the entry RAMs where they were; this was not
run.

Sign-off of a0-w4-6
===================

A whole sign-off with ``--record`` on commit bd0726a, whose bench adds the
walk slot and walk backlog phases to the tables run, gave SIGNOFF PASS:

::

    PASS  slack        setup/func/SS 0.05739 ns (at least 0), u_ingress.u_scan.g_held[2].value[58]$_DFF_P_/QN
                       to u_ingress.g_slot[0].g_option[1].value[66]$_D...
    PASS  mutants      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                       80 % (at least 70), 16 of 20 caught
    PASS  coverage     99.885 % of lines, 99.495 % of branches
    PASS  ir           drop/VDD 2.012 %, drop/VSS 1.8801 % (at most 3)
    PASS  power        131.4 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 violations
    SIGNOFF PASS

Hold at FF was +4.4 ps, and the port registers stood within 12.5 ps of the
mean arrival. The one-call ``make signoff`` from a clean checkout of commit
1480e93 built the same layout (the same figures at every stage) and gave
SIGNOFF OPEN on mutants, 25 of 30 with the bench before the walk slot and
walk backlog phases. The surviving mutants now are bit 11 of the MSS value on
the first-beat input of the MSS editor, the gated clock of descriptor entry 5
inverted and the egress order count, none proved equivalent.

A run of ``signoff run --release`` on the same database and commit 028e5f8
gave ``SIGNOFF PASS oakham_encap: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. No release run was made on B0.
