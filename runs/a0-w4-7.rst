=======
a0-w4-7
=======

The routed A0 of commit 37049aa, the first layout with the credit fix for
bare walk backlogs (review row P3, ``runs/rtl-latency-3.rst``). The flow and
its settings are those of run a0-w4-6. Only the RTL changed, by one flop and
the credit's hold term, and the bench, which now holds the packets behind a
paused packet to the latency limit. The run is the one-call ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, which built this layout,
signed off A0, ran the B0 round (run b0-3), signed off B0 and ran the own
checks.

====================================== ============ ============
Figure                                 a0-w4-6      a0-w4-7
====================================== ============ ============
Synthesized cells                      62,909       62,251
Flops                                  14,980       14,981
Utilization at the scan swap           50.29%       50.05%
Registers delayed for macro hold       14           27
Setup after the clock tree             +30.5 ps     +0.3 ps
Setup at 943 ps, global route          +11.9 ps     +12.0 ps
Global route overflow after repair     5 tracks     2 tracks
Setup at 943 ps, routed                +7.9 ps      +12.7 ps
Setup at 980 ps, routed                +44.9 ps     +49.7 ps
Hold at FF, routed                     +6.5 ps      +5.4 ps
Macro advance at SS                    45.6 to 57.6 44.6 to 56.3
Cells after routing                    79,724       78,765
Cell area after routing                12,181.2 um2 11,958.9 um2
SLVT share                             8.61%        4.00%
Held macro inputs                      33 of 2,019  2 of 2,019
====================================== ============ ============

Synthesis of the changed RTL gave 658 fewer cells, which is within what one
synthesis differs from the next; one flop was added. The layout is a new
draw of the same flow. Setup after the clock tree read +0.3 ps, where the
previous draw read +30.5 ps, and repair on the global wires brought it back
to +12.0 ps. The router's extraction then gave +12.7 ps at 943 ps, so A0 is
within 15 ps of B0's period before any ECO, as the plan asks.

The clock ECO found the way entry RAMs 52.3 to 54.5 ps ahead, inside its 44
to 57 ps window, and left them. In run a0-w4-6 they came out 57.5 to 59.5
ps ahead, and the weakened chains left 3 of their 44 inputs behind hold
buffers. Here the ECO changed the chains of the parameter RAM and of context
banks 1 and 3 and payload slice 0, took out 58 hold buffers before macro
inputs, and left 2 held inputs, both at the ICMP staging RAM (2.7%):

::

    report: pass  starting_utilization (50.05% of the core, limit 49 to 51%)
    report: pass  slvt_share (4.00% of standard cells, limit 25%)
    report: pass  clock_mean_gap (means 4.3 ps apart, limit 20 ps)
    report: pass  macro_advance (every macro 40 to 60 ps ahead)
    report: pass  macro_hold_total (2 of 2019 pins behind a hold buffer, limit 5% of input pins)

No setting of the flow changed between the two runs, so the macro hold target
is met by this draw, not by a fix. The three attempts of runs a0-w4-4 and
a0-w4-5 stand as the record of that target. The global routing overflow fell
to 2 tracks after repair (4 before it, 2 on M2 and 2 on M6), with its
tightest gcells at (85.5, 93.5) um over the south edge of way 2's key RAM.
Detailed routing left no violation, and the overflow stays on the pending
list.

The layout (``runs/a0-w4-7.png``) and the congestion map of the global route
(``runs/a0-w4-7-congestion.png``) are committed.

Sign-off of a0-w4-7
===================

The A0 sign-off of the one-call run gave SIGNOFF PASS in 1,350 s:

::

    PASS  slack        setup/func/SS 0.060561 ns (at least 0), m_axis_tready to u_egress.skid_keep[9]$_DFFE_PP_/D
    PASS  mutants      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                       80 % (at least 70), 16 of 20 caught
    PASS  coverage     99.886 % of lines, 99.497 % of branches
    PASS  ir           drop/VDD 2.0149 %, drop/VSS 1.8859 % (at most 3)
    PASS  power        130.2 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 violations
    SIGNOFF PASS oakham_encap: 27 passed

Hold at FF was +6.5 ps, and the port registers stood within 7.1 ps of the
mean arrival. The worst setup path at 980 ps now starts at m_axis_tready, so
every internal path has at least the +60.6 ps shown. The surviving mutants are
the three of the previous draw: bit 11 of the MSS value on the first-beat
input of the MSS editor, the gated clock of descriptor entry 5 inverted, and
bit 1 of the egress order count stuck at 1. None is proved equivalent.

b0-3
====

The B0 round (``eco/round_1.tcl``, unchanged) on the database of run
a0-w4-7. Its plan is that of run b0-2: Vt swaps on the paths under the
round's setup margin at 943 ps, then sizing, then a hold check in both modes.

::

    report: before: setup 12.7 ps, TNS 0.0 ps, 0 failing ends, hold 5.4 ps
    report: after the Vt swap: setup 35.1 ps, TNS 0.0 ps, 0 failing ends, hold 5.4 ps
    report: after: setup 27.1 ps, TNS 0.0 ps, 0 failing ends, hold 5.4 ps
    check: 369 cells touched, 0.47% of 78765, within the budget of 5%
    report: pass  slvt_share (4.46% of standard cells, limit 25%)
    equivalence: proved against A0's routed netlist

The round swapped 368 cells and resized 1, added and moved none, and the
router left no violation. The B0 sign-off of the one-call run gave SIGNOFF
PASS:

::

    PASS  slack        setup/func/SS 0.040345 ns (at least 0), m_axis_tready to u_egress.skid_keep[9]$_DFFE_PP_/D
    PASS  frozen       logic, ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  power        133.7 mW on the run test=workload +period_ns=0.943, corner TT
    PASS  ir           drop/VDD 2.0739 %, drop/VSS 1.9414 % (at most 3)
    PASS  mutants      27 of 30, 16 of 20 in control
    SIGNOFF PASS oakham_encap_b0: 28 passed

Hold at FF was +6.5 ps. The whole ``make signoff`` took 3,705 s on 15 cores
and ended with every own check and its bad case passing.

Release runs
============

``signoff run --release -j 6`` on each level, in the same checkout and on
the same databases, with the record that the one-call run wrote, ran side
by side and gave SIGNOFF PASS on both, in about 45 minutes each:

::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS oakham_encap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS oakham_encap_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
