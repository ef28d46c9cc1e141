=================
a0-w2-signoff-1
=================

The first whole sign-off run, ``signoff run signoff/oakham_encap.toml``, on the
routed database of run a0-w2-1 (RTL of commit 34e4563). It took 19 minutes on
10 cores. An earlier attempt stopped in every netlist check, because two kinds
of inserted buffer bore the names of the nets they drive (the macro clock
spine and the scan_en tree), which the netlist reader refuses. The flow now
names the buffers apart.

Verdict: SIGNOFF FAIL, 22 checks passed. The failures:

============ ================================================================ =====================================
Check        Report line                                                      Cause and next step
============ ================================================================ =====================================
slack        hold/func/FF: -0.006575 ns, u_table_access.result_data[128] to   the router's estimate read this hold
             g_way[0].u_way.u_entry_ram.u_macro/wd_in[0]; 4 endpoints miss   13 ps better; hold margin raised
electrical   slew/func/SS: scan_en_tree_1_20_buffer/A 0.3263 ns (at most      leaves of 24 loads; fanout cut to 16
             0.32), 2 pins over
crossings    other/rst_n matches no crossing                                  the scan_shift entry names a mode
                                                                              that the check does not search;
                                                                              removed
ir           drop/VDD 8.0% and VSS 8.6% (at most 3), at                       grid too weak at the payload
             u_payload.g_slice[1].u_slice_ram.u_macro                         buffer macros; open
rtl          5 of 14,106 registers' next states differ: u_icmp.icmp_axis_     not explained yet; equivalence of
             tlast, u_icmp.skid_last, u_icmp.slot_last[0..2]; 32 macro        the RTL with the synthesized netlist
             inputs undecided                                                 passes in the flow; open
record       runs/signoff.csv has no row                                      written by a later run
mutants      24 of 30 caught (open on the pending list)                       survivors listed in signoff/pending
============ ================================================================ =====================================

Figures of the run: setup slack +87.9 ps at 980 ps (SS), hold -6.6 ps (FF),
clock skew and port skew within their limits, power 119.3 mW on the workload
run, synth_cells 70,661, core area 39,781 um2. DRC ran on 89 of 442 windows,
as the deck samples them, and passed. LVS passed with the SRAMs taken as their
LEF pins, since the kit has no layout of them.

The static drop is the largest miss. Power is 119 mW against the 75 mW that
the grid was sized for, and the worst point lies on a payload buffer macro
between bump sites. The grid needs denser feed points or straps over the east
macros, which is work for the next layout run.
