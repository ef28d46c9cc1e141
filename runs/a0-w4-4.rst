=======
a0-w4-4
=======

The routed A0 of the third RTL freeze (commit 1e554df), on the outline set
from it: core 276.48 x 172.80 um, die 280.80 x 177.12 um, 50.07% at the scan
swap. Trials on its placement followed for the macro hold buffers and the
global routing overflow, and a sign-off of its layout found the router's
violations and a slew miss.

Layout
======

========================================== ============ ============
Figure                                     a0-w4-3      a0-w4-4
========================================== ============ ============
Core (um)                                  280.80 x     276.48 x
                                           175.50       172.80
Utilization at the scan swap               48.54%       50.07%
Setup after the clock tree                 +24.9 ps     +29.6 ps
Setup at 943 ps, global route              +12.5 ps     +12.4 ps
Global route overflow after repair         3 tracks     4 tracks
Setup at 943 ps, routed                    +7.3 ps      +12.5 ps
Setup at 980 ps, routed                    +44.3 ps     +49.5 ps
Hold at FF, routed                         +5.8 ps      +6.4 ps
Router violations after the clock ECO      10           11
Macro inputs with a hold buffer            23           14
Macro advance                              44.1 to 58.9 44.7 to 59.9
Cells after routing                        78,446       78,339
SLVT share                                 5.1%         4.4%
========================================== ============ ============

The overflow sits on M2 and M6 at x 31 to 34 um, y 33 to 48 um, in the
ingress parser's logic under the west pins. The parameter RAM keeps 12 of its
74 inputs behind hold buffers (16.2%), the ICMP RAM 2 of 73. The clock ECO
took a buffer out of payload slice 4 in its second round and left it at
59.9 ps, since a chain that had lost a buffer could not be weakened again.

Trials
======

Each trial ran from this run's placement with one change.

========================== ============ ========= ============ ==============
Trial                      Setup 943 ps Hold FF   Overflow     Held macro
                           routed       routed                 inputs
========================== ============ ========= ============ ==============
clock ECO in 3 rounds      +12.5 ps     +6.4 ps   4 tracks     14
routability placement      +12.5 ps     +6.4 ps   4 tracks     14
M2 adjustment 0.25         (global route only)    2 tracks on  
                                                  M4
skew, 1 pass to 30 ps      +14.4 ps     +5.7 ps   4 tracks     7 (parameter
                                                               RAM 6, ICMP 1)
skew, 3 passes to 45 ps    +12.5 ps     +7.0 ps   5 tracks     16 (ICMP RAM)
========================== ============ ========= ============ ==============

The routability-driven placement gave the same placement as the timing-driven
one. The skew trials give a clock buffer of its own to each register whose
macro input path has less than the target hold slack on the tree's estimate.
One pass delayed 8 registers on 2 leaves. Three passes delayed 96 on 15
leaves, which raised the mean arrival of the ICMP RAM's input registers, so
that the advance tuning clocked that macro later and 16 of its inputs took
hold buffers; core_clk skew rose to 68 ps. The one-pass step and the
three-round clock ECO went into the flow (commit 986fafd).

Sign-off
========

A whole sign-off of this layout ran on a database that a later clock ECO had
changed while the GDS stayed older, so LVS and the GDS check refused it. It
also found:

::

    FAIL  routing      5 of 9 items passed
      fail rules/Short/M4: 6 ... inst:g_way[0].u_way.u_entry_ram.u_macro and macro_clock5911 at 42.666 89.244 um ...
      fail rules/Rect_Only/M7: 3 ... clk at 153.664 177.040 um ...
    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 1 pins over; worst scan_en_tree_1_45_buffer/A 0.3252 ns (at most 0.32)

The detailed router had left 10 to 14 violations in runs a0-w4-2 to a0-w4-4,
all between a macro clock net and its macro at the clock pin, or on the wide
rule of the clock spine and port, and the flow did not stop on them. The
clock ECO now routes those nets again (commit 986fafd). The levels of the
scan_en tree above the leaves drove their long groups with the leaf buffer,
and now take the root's buffer. Setup passed at 980 ps, and bench, coverage,
equivalence, gate-level runs, power, IR drop and the clock checks passed.
Mutants stood at 25 of 30 on the bench before the paused-SYN and clamp
tests.
