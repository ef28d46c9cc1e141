=======
a0-w4-8
=======

The routed A0 of commit 181cd57, the first layout with no global routing
overflow at the third freeze's outline. The RTL is that of run a0-w4-7, and
only the closing of the gaps between stacked macros changed in the flow. The
run is the one-call ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout, which built this layout, signed off A0, ran the B0 round (run
b0-4), signed off B0 and ran the own checks. The bench gained the cut-short
packets behind the counters run, which catch one more control mutant.

Overflow
========

Run a0-w4-7 ended global routing 4 tracks over the adjusted capacity, and 2
after repair. The router's congestion report placed all four edges at x
177.3 to 178.4 um and y 89.5 to 91.2 um, on the gcells across the 1.10 um gap
between the connection table's parameter RAM (top at 89.86 um) and DCID RAM
(bottom at 90.96 um):

::

    violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (177.2700, 90.6300) - (177.8400, 91.2000) on Layer -

The flow closes each such gap to M2 and M4 by a region adjustment over the
gap alone. The gcells at 89.49 to 90.06 um and 90.63 to 91.20 um lie partly
over a macro and partly over the gap, and kept the gap's share of their M2
and M4 tracks. The route guides of those two rows held 7 nets on M2 and 7 on
M4 that crossed the whole macro column through that share, beside 14 on M6.
The tightest area that the router names, (85.5, 93.5) um over way 2's key
RAM, is its measure of how full a region is, not an edge over capacity, and
the pending row had cited it in error.

The closed region now reaches one gcell (0.57 um) into the macro on each
side, so that no gcell along a stack gap keeps M2 or M4 tracks. A trial of
the global route stage on the clock-tree database of run a0-w4-7 ended with
no overflow, and the run was made from it.

====================================== ============ ============
Figure                                 a0-w4-7      a0-w4-8
====================================== ============ ============
Setup at 943 ps, global route          +12.0 ps     +11.4 ps
Global route overflow before repair    4 tracks     0
Global route overflow after repair     2 tracks     0
Setup at 943 ps, routed                +12.7 ps     +15.2 ps
Setup at 980 ps, routed                +49.7 ps     +52.2 ps
Hold at FF, routed                     +5.4 ps      +4.7 ps
Router violations                      0            0
Macro advance at SS                    44.6 to 56.3 44.4 to 56.8
Cells after routing                    78,765       78,541
Cell area after routing                11,958.9 um2 11,935.8 um2
SLVT share                             4.00%        4.18%
Held macro inputs                      2 of 2,019   2 of 2,019
====================================== ============ ============

Synthesis gave the netlist of run a0-w4-7, and the floorplan, placement and
clock tree stages ran again, since the settings file changed, with the same
figures (setup +0.3 ps after the tree, 7,317 cells added there). The router's
congestion table after the first full route:

::

    Total          6609097       1514234           22.91%             0 /  0 /  0

Sign-off of a0-w4-8
===================

The A0 sign-off of the one-call run gave SIGNOFF PASS:

::

    PASS  slack        setup/func/SS 0.065865 ns (at least 0), u_axil.counter[96]$_DFFE_PP_/QN to u_axil.counter[127]$_DFFE_PP_/D
    PASS  mutants      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                       85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  coverage     99.886 % of lines, 99.497 % of branches
    PASS  ir           drop/VDD 2.0147 %, drop/VSS 1.8859 % (at most 3)
    PASS  power        130.1 mW on the run test=workload, corner TT
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS oakham_encap: 27 passed

Hold at FF was +5.8 ps, from s_axil_wdata[8] to its write data register, and
the port registers stood within 9.3 ps of the mean arrival. The worst setup
path at 980 ps is now the AXI4-Lite counter's carry, +65.9 ps, where run
a0-w4-7 had m_axis_tready at +60.6 ps. The control mutant with charge_high
stuck at 0 is caught by the cut-short packets of the counters run, and the
six other survivors are those of run a0-w4-7 (oakham_encap testbench,
section Surviving mutants).

b0-4
====

The B0 round (``eco/round_1.tcl``, unchanged) on the database of run
a0-w4-8, with the plan of runs b0-2 and b0-3: Vt swaps on the paths under the
round's setup margin at 943 ps, then sizing, then a hold check in both modes.

::

    report: before: setup 15.2 ps, TNS 0.0 ps, 0 failing ends, hold 4.7 ps
    report: after the Vt swap: setup 35.2 ps, TNS 0.0 ps, 0 failing ends, hold 4.7 ps
    report: after: setup 31.8 ps, TNS 0.0 ps, 0 failing ends, hold 4.7 ps
    check: 333 cells touched, 0.42% of 78541, within the budget of 5%
    report: pass  slvt_share (4.60% of standard cells, limit 25%)
    equivalence: proved against A0's routed netlist

The round swapped 333 cells and resized, added and moved none. Sizing and
the hold check found nothing to do, and the router left no violation. The B0
sign-off of the one-call run gave SIGNOFF PASS:

::

    PASS  slack        setup/func/SS 0.039131 ns (at least 0), u_icmp.ram_wdata[10]$_DFFE_PP_/QN to u_icmp.body_sum[22]$_DFFE_PP_/D
    PASS  frozen       logic, ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  power        133.6 mW on the run test=workload +period_ns=0.943, corner TT
    PASS  ir           drop/VDD 2.0737 %, drop/VSS 1.9414 % (at most 3)
    PASS  mutants      27 of 30, 17 of 20 in control
    SIGNOFF PASS oakham_encap_b0: 28 passed

Hold at FF was +5.8 ps. The whole ``make signoff`` took 4,375 s on 15 cores
and ended with every own check passing, each also failing on its bad case:

::

    report: pass  starting_utilization (50.05% of the core, limit 49 to 51%)
    report: pass  slvt_share (4.18% of standard cells, limit 25%)
    report: pass  clock_mean_gap (means 2.9 ps apart, limit 20 ps)
    report: pass  macro_advance (every macro 40 to 60 ps ahead)
    report: pass  macro_hold_total (2 of 2019 pins behind a hold buffer, limit 5% of input pins)
    SCAN SHIFT PASS: 16 chains, 14981 flops
    FOUR STATE PASS: no control output unknown in 400 core cycles after reset

The core_clk tree spans 282.4 to 349.2 ps at SS (66.8 ps of skew), and the
two held macro inputs are at the ICMP staging RAM (2.7%), as in run a0-w4-7.
The layout (``runs/a0-w4-8.png``) and the congestion map
(``runs/a0-w4-8-congestion.png``) are committed. The map is drawn from the
router's own gcell grid after a global route of the clock-tree database with
the settings of the global route stage, which gives the congestion table
above again, and it shows 0 tracks over capacity.

Release runs
============

``signoff run --release -j 6`` on each level, in the same checkout and on
the same databases, with the record that the one-call run wrote, ran side
by side and gave SIGNOFF PASS on both, in about 45 minutes (B0) and 55
minutes (A0):

::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS oakham_encap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS oakham_encap_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check finds no locked limits beside a clone and reads not
applicable there. It passes in the project's own checkout.
