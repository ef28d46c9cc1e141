# B0 round 1, setup margin of the worst paths

source eco/common.tcl
eco_load
set before [eco_timing before]

# Open the edit session
eco_freeze_clock_tree
remove_fillers

# Hold the spare cells
# They are kept for later metal-only changes, so no repair may size, swap or move them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
eco_snapshot
global_route -start_incremental

# Swap Vt on the failing paths first
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns \
    -max_passes $eco_max_passes -max_utilization $eco_max_utilization -skip_last_gasp
eco_timing "after the Vt swap"

# Size and buffer what is left
repair_timing -setup -sequence {size buffer unbuffer} -skip_pin_swap -skip_gate_cloning -skip_remap -skip_last_gasp \
    -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -max_passes $eco_max_passes -max_utilization $eco_max_utilization
eco_timing "after sizing"

# Check hold and pad the ends that miss
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
}
eco_timing "after the hold check"

# Check hold in the shift mode
unset_case_analysis [get_ports scan_in*]
read_sdc constraints/oakham_encap_scan_shift.sdc
set_propagated_clock [all_clocks]
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "repair: shift mode hold %.1f ps" $shift_hold]
if {$shift_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
}
read_sdc constraints/oakham_encap_func.sdc
set_propagated_clock [all_clocks]
eco_release_clock_tree

# Legalize and route the changed nets
eco_legalize
eco_release_wires
global_route -end_incremental

# Route in detail on the router's own thread count
set threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
set_thread_count $threads

# Swap Vt on the paths that the route slowed, on the router's extraction
# The route of the changed nets moves the worst paths by up to 13 ps against the
# estimate that the sizing saw (run b0-8). A swap keeps the cell's footprint and pins,
# so the routing stands as it is.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
eco_read_spef $eco_dir/routed.spef
eco_timing "routed"
eco_freeze_clock_tree
repair_timing -setup -sequence vt_swap -setup_margin $eco_routed_margin -max_passes $eco_max_passes -skip_last_gasp
eco_release_clock_tree
eco_timing "after the routed Vt swap"

eco_save $before
