=========
w4-trials
=========

Two trial runs of ``make route`` at WAYS = 4 before the second RTL freeze, each
on a copy of the checkout in a build folder of its own. They decided the
changes to the clock ECO stage that the frozen run (a0-w4-1) then used.

w4-trial
========

The RTL of commit c58c6d0 (first freeze with WAYS = 4, no stall gates, the
old option walk). Synthesis gave 72,123 cells, and the floorplan sized the
core at 280.80 x 175.50 um. All 20 macros fitted, with each entry RAM under
its key RAM (127.08 um of stack against 152.42 um of room).

::

    report: period_ps 943, setup_wns_ps 17.7, ... cells 78874, flops 14176, clock_gates 6
    route: global route, setup -21.3 ps, hold -5.6 ps
    route: repaired on global wires, setup 8.1 ps, hold 10.0 ps
    finish: 943 ps extracted, setup 21.4 ps (TNS 0.0), hold 8.9 ps
    finish: 980 ps extracted, setup 43.6 ps (TNS 0.0), hold 8.9 ps

Global routing ended 6 tracks over the adjusted capacity on 6 gcell edges, at
the pin edges of the way 1 and way 2 key RAMs and in zone 1, all with free
tracks.

The own hold-buffer report found 54 of 2,019 macro inputs (2.7%) behind a
hold buffer, 39.2% of the connection parameter RAM and 34.2% of the ICMP
staging RAM. The paths showed why. The held inputs are driven by registers
on early leaves of the register tree: the ICMP RAM's write data register
``u_icmp.ram_wdata[0]`` is clocked at 147.0 ps at FF, while the mean of the
RAM's input registers, to which the advance is tuned, is about 170 ps, so
that input sees an advance of 21 ps and not 44. With its buffer it had 40.1
ps of hold slack, and 18 ps without it, below the clock ECO's 30 ps margin.
That margin had been set for the global router's estimates, where sign-off
read hold 13 to 16 ps lower. On the routed extraction the router and
sign-off agree within 1 ps (run a0-w2-8: +7.1 and +6.1 ps), so the clock ECO
now takes a buffer out where 15 ps stay without it.

=============================== ========== ==========
w4-trial, clock ECO margin      30 ps      15 ps
=============================== ========== ==========
Hold buffers taken out          27         73
Macro inputs behind a buffer    54 (2.7%)  9 (0.4%)
Macros over 5%                  2          1
Hold at FF (router)             +8.9 ps    +8.9 ps
Setup at 943 ps (router)        +21.4 ps   +21.4 ps
=============================== ========== ==========

g1-trial
========

The stall clock gates (commit 9e3fc20) on the old walk. The tree builder
built 97 gated trees before the register tree without trouble.

::

    clock: trees built behind 97 clock gates, then below the trunk and the lite_clk port
    repair: after the tree, setup 36.6 ps, hold 10.0 ps
    route: repaired on global wires, setup 19.4 ps, hold 10.0 ps
    finish: 943 ps extracted, setup 35.7 ps (TNS 0.0), hold 7.6 ps
    finish: 83555 cells, 12099.4 um2, SLVT share 0.111

Global routing ended 2 tracks over, at the west pin edges of the way 1 and
way 3 RAMs. The own clock report failed on one macro, the connection DCID RAM
at 40.0 ps (0.04 ps under the limit), because the clock ECO tuned to the
limit itself and the finish read it a little lower. The clock ECO now tunes
each macro to 44 to 57 ps, inside the 40 to 60 ps limit.
