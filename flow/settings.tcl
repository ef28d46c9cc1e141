# oakham_encap layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
# The core was fixed at the third RTL freeze from 50% utilization of that netlist,
# with its scan flops and macros, at 1.6:1. Both revisions keep it.
set core_width 276.48
set core_height 172.80
set core_utilization 0.50
set core_aspect 1.6
set die_margin 2.16
set corridor_height 22.0
set pin_channel 12.0
set entry_channel 5.0
set back_gap 2.16
set stack_gap 1.08
set macro_halo_x 1.08
set macro_halo_y 1.08
set mouth_depth 6.0
set west_share 0.40

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The straps of M5 to M7 stand every 5.4 um and the mesh every 10 um, which took the
# static drop of run a0-w2-signoff-2 from 8.6% to about 2% in the drop estimate of
# runs/a0-w2-grid.rst. M8 is at its maximum width.
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set m6_strap {width 0.16 spacing 0.096 pitch 5.4 offset 2.7}
set m7_strap {width 0.544 spacing 0.096 pitch 5.4 offset 2.7}
set m8_strap {width 2.0 spacing 1.0 pitch 10.0 offset 5.0}
set m9_strap {width 2.0 spacing 1.0 pitch 10.0 offset 5.0}
set macro_m5_strap {width 0.216 spacing 0.072 pitch 2.16 offset 0.54}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Cells the repair may not use
# RVT stays for the port driver and the clock gate cell alone, LVT is the base flavour
# and SLVT the fast one.
set barred_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHLx* DLLx* SDF* ICG*}

# Placement
set signal_layers M2-M7
set place_density 0.55
set scan_chain_count 16
set lite_chain_count 2
# A leaf of 24 loads reached 326 ps of slew against the 320 ps limit (run a0-w2-1)
set scan_enable_fanout 16
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root BUFx12f_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_port_buffer BUFx4_ASAP7_75t_L

# Reports
set report_periods {943 980}

# Clock tree
set flow_corners {ss ff}
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_rule_widths {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
set clock_max_skew 30
set lite_delay_buffer BUFx4_ASAP7_75t_L
set lite_balance_tolerance 8
# Hold repair aims at 10 ps of slack, and at 30 ps at the macro inputs, where sign-off
# read hold 13 to 16 ps below the router's own figure (runs a0-w2-1 and a0-w2-2).
# A margin of 25 ps everywhere cost 14,500 buffers in run a0-w2-2.
set hold_margin 10
set macro_hold_margin 30
# On the routed extraction the router's hold agreed with sign-off's within 1 ps (run
# a0-w2-8, +7.1 against +6.1 ps), so a hold buffer before a macro input goes there when
# the repair's own margin stays without it. The held inputs of runs a0-w2-8 and w4-trial
# are driven by registers on early leaves of the tree, 20 to 25 ps ahead of the mean
# that the macro advance is tuned to. A margin of 15 ps kept 18 of the ICMP RAM's write
# data inputs held, with 9 to 20 ps of slack left without their buffers (run a0-w4-14),
# and a margin of 10 ps kept 4 of them, with 5.8 to 9.8 ps (run a0-w4-17). A margin of
# 5 ps still leaves several times the 1 ps between this extraction and sign-off's.
set macro_hold_routed_margin 5
set clock_hold_uncertainty 10
# A register that feeds a macro input with less hold slack than the repair's macro margin
# on the tree's estimate gets a clock buffer on its own leaf, while the paths that it
# launches keep the reserve of setup slack (ps). One pass at the margin delayed 8
# registers and took the held macro inputs from 14 to 7 (trial on run a0-w4-4). Three
# passes to 45 ps delayed 96, which raised the mean of the ICMP RAM's drivers so far that
# the advance tuning clocked that macro later, and 16 of its inputs were held.
set macro_skew_buffer BUFx2_ASAP7_75t_L
# One buffer took 26 result registers of the table access on one leaf, and its clock
# slew at TT was 70.9 ps, over the 60 ps limit (run a0-w4-19). Its slew
# follows the load, so at most 12 pins a buffer keep it near 40 ps.
set macro_skew_fanout 12
set macro_skew_hold_target 30
set macro_skew_passes 1
set macro_skew_setup_reserve 60
# Hold repair names the buffers that it inserts hold1, hold2 and so on.
set hold_cell_pattern hold*

# Macro clock advance
# The macro clocks must be 40 to 60 ps ahead of their input registers once routed.
# Their long branches lose about 15 ps of that between the placement estimate and the
# routed layout, so the tree adds buffers until each is at most 72 ps ahead, and global
# routing retunes them to 48 to 62 ps on its wires.
set macro_tree_advance_max 72
set macro_route_advance_range {48 62}
set macro_advance_range {40 60}
# The clock ECO tunes on the routed wires to a window inside the limit, since the
# finish read one macro 0.04 ps under 40 after a tuning to the limit itself (trial of
# the clock-gated RTL).
set macro_eco_advance_range {44 57}
# A weakened chain aims high in that window, because a larger advance gives the read
# paths from the macros more time and the macro inputs more hold, while the write paths
# into the macros have over 150 ps of setup to spare.
set macro_eco_advance_aim 54
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Weaker masters for the last buffer of a macro clock chain, each no wider than the one
# placed, from the smallest step to the largest
set macro_clock_step_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# Routing
# Signals keep off M1, which holds the cell pins and rails, and off M8 and M9, which
# hold the power mesh.
set clock_layers M4-M7
# M2 takes 0.3: with 0.4, run a0-w4-1 ended global routing 5 tracks over the adjusted
# capacity (4 on M2), all with free tracks; a global-route trial on that database with
# 0.3 ended with none.
set route_adjustments {M2 0.3 M3-M7 0.1}
set stack_gap_limit 3.0
set gap_closed_layers {M2 M4}
set gap_adjustment 1.0
set gap_reach 0.57
set filler_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

