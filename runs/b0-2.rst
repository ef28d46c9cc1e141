====
b0-2
====

B0 from the routed A0 database of run a0-w4-6 by ``make b0``: round 1
(``eco/round_1.tcl``) unchanged from run b0-1, and a whole sign-off under
``signoff/oakham_encap_b0.toml`` with ``--record``.

Paths and plan
==============

The routed A0 meets 943 ps on the router's extraction by +7.9 ps. The worst
path at sign-off at 980 ps runs from the held beat scan to a walk slot's
option table::

    setup/func/SS 0.05739 ns (at least 0), u_ingress.u_scan.g_held[2].value[58]$_DFF_P_/QN
        to u_ingress.g_slot[0].g_option[1].value[66]$_D...

Round 1 lifts every path under 35 ps at 943 ps by Vt swaps first and sizing
second, and checks hold at FF in both modes, as in run b0-1.

Round 1
=======

::

    report: before: setup 7.9 ps, TNS 0.0 ps, 0 failing ends, hold 6.5 ps
    report: after the Vt swap: setup 35.0 ps, TNS 0.0 ps, 0 failing ends, hold 10.0 ps
    report: 0 violations left by the detailed router
    report: after: setup 10.0 ps, TNS 0.0 ps, 0 failing ends, hold 10.0 ps

==================================== ============== ==============
Figure                               A0 (a0-w4-6)   Round 1
==================================== ============== ==============
Setup at 943 ps, router extraction   +7.9 ps        +10.0 ps
Hold at FF, router extraction        +6.5 ps        +10.0 ps
Cells touched                                       322: 295 Vt
                                                    swaps, 4
                                                    resized, 25
                                                    added
Share of A0's 79,724 cells                          0.40%
SLVT share                           8.61%          8.98%
Router violations                                   0
Equivalence with A0's netlist                       proved
==================================== ============== ==============

Setup after rerouting the 930 changed nets came out 25 ps under the figure
on the estimated wires of the edit, at +10.0 ps. The round left nothing
under zero, so no second round was written.

Sign-off
========

A whole sign-off with ``--record`` on commit 028e5f8 gave SIGNOFF PASS:

::

    PASS  slack        setup/func/SS 0.028101 ns (at least 0), u_ingress.u_scan.g_held[3].value[56]$_DFF_P_/QN
                       to u_ingress.g_slot[2].g_option[1].value[1]$_DFF_P_/D
                       hold/func/FF 0.004364 ns, u_table_access.result_data[159]$_DFFE_PP_/QN
                       to u_connection.u_param_ram.u_macro/wd_in[31]
    PASS  frozen       logic, ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  power        135.0 mW at 943 ps (109.2 in the macros, 7.7 in the clock)
    PASS  ir           2.0709 % VDD, 1.9354 % VSS (at most 3)
    PASS  mutants      27 of 30, 16 of 20 in control
    SIGNOFF PASS

The workload now runs at 943 ps, since the configuration passes the period
to the bench, so power and IR drop are judged for B0 too (rows open in run
b0-1). The hold-critical path ends at the parameter RAM's write data, whose
input registers sit on early leaves (pending row macro_hold).

Release run
===========

``signoff run signoff/oakham_encap_b0.toml --release -j 4`` on the same
databases (the A0 of run a0-w4-6 and this round), with the record of commit
b4e666e, gave SIGNOFF PASS in 3,461 s. The record check compared 18 figures
with ``runs/signoff.csv`` and found them equal:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS oakham_encap_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
