=================
a0-w2-signoff-2
=================

The second whole sign-off run, with ``--record``, on run a0-w2-2: the flow of
run a0-w2-1 again, with the two layout changes that the first sign-off
(a0-w2-signoff-1) asked for and the crossing entry for the unsearched scan
mode removed. The RTL is that of commit 34e4563.

Changes and their effect
========================

=============================== ============================ ============================
Change                          a0-w2-1, first sign-off      a0-w2-2, this run
=============================== ============================ ============================
scan_en leaf fanout 24 to 16    2 pins at 326 ps slew        electrical passes
hold margin 10 to 25 ps         hold -6.6 ps, 4 endpoints    hold -3.7 ps, 6 endpoints
cells after routing             80,557                       95,101
standard-cell area              11,835 um2                   13,092 um2
setup at 980 ps (sign-off)      +87.9 ps                     +59.6 ps
=============================== ============================ ============================

The wider hold margin added about 14,500 hold cells over the whole design
and still left six macro inputs short, all of them from
``u_table_access.result_data`` into the key and entry RAMs of way 0. Hold into
the macros is read 13 ps worse by sign-off than by the flow's own estimate, and
a margin that applies to every path is the wrong tool for it. The next layout
run should keep the margin at 10 ps and add hold only at the macro inputs,
or clock those macros later within the 40 to 60 ps window.

Verdict
=======

SIGNOFF FAIL, 24 checks passed, failed: slack (hold above), ir and rtl,
open: mutants. The routed run gave +20.3 ps at 943 ps and +57.3 ps at 980 ps
on the router's extraction, hold +12.5 ps, no router violation, macro
advance 36.7 to 61.8 ps, and port registers within 19.0 ps of the mean
arrival. Figures of the sign-off: setup +59.6 ps at 980 ps, hold -3.7 ps,
power 120.4 mW, synth_cells 70,661, core area 39,781 um2. They are in
``runs/signoff.csv``.

======= ==================================================================
Check   Report line
======= ==================================================================
slack   hold/func/FF: -0.003737 ns, u_table_access.result_data[108] to
        g_way[0].u_way.u_key_ram.u_macro/wd_in[108]; 6 of 29491 endpoints
ir      drop/VDD 8.0176%, drop/VSS 8.6021% (at most 3), 60.2 mV at
        u_payload.g_slice[1].u_slice_ram.u_macro (163.416, 116.64)
rtl     5 of 14106 registers' next states differ from the RTL:
        u_icmp.icmp_axis_tlast, u_icmp.skid_last, u_icmp.slot_last[0..2]
mutants 24 of 30 caught (at least 26), 18 of 20 in control
======= ==================================================================

The rtl failure comes from the random runs that back the proof, not from a
proof. The flow's own equivalence check proves the RTL equal to the same
synthesized netlist, and the sign-off's equiv check proves the routed netlist
equal to it, so the three do not agree and the cause is not found yet. The
registers are the last flags of the ICMP output slots, which the timing change
of commit f05964d added. The static drop needs a stronger grid over the east
macros, where the payload buffer stands between bump sites.

DRC ran on 89 of the die's 442 windows, as the deck samples them, and passed.
