# Functional ECO, egress credit by groups

source eco/common.tcl
source eco/length_claim_cells.tcl
source eco/cone_cells.tcl
eco_load
set before [eco_timing before]

# Open the edit session
eco_freeze_clock_tree
remove_fillers
eco_snapshot
cone_pin_snapshot
global_route -start_incremental

# Read the changed RTL's synthesis and take the cone of the changed registers
# The credit and threshold registers change their next value, later_credit and
# uncorrected are new, and ready_q changes because the admission decision inside its cone
# reads the credit and the walk count.
cone_read_netlist $::env(ECO_NETLIST)
set registers [cone_netlist_registers {u_desc_queue.credit u_desc_queue.later_credit u_desc_queue.uncorrected u_desc_queue.threshold_v4 u_desc_queue.threshold_v6 u_desc_queue.threshold_v6_none u_ingress.ready_q}]
set cells [cone_collect $registers]

# Take out the old cone of the registers that the database holds
set ends {}
set missing {}
foreach name $registers {
    set inst [cone_find_register $name]
    if {$inst eq "NULL"} {
        lappend missing $name
    } else {
        lappend ends [$inst findITerm D]
    }
}
set old [cone_old_cells $ends]
set exclusive [cone_exclusive $old $ends]
puts "eco: the old cone holds [dict size $old] cells, [dict size $exclusive] of them only for these registers"
cone_remove $exclusive

# Add the new registers on the credit's clock leaf and scan chain
set neighbour {u_desc_queue.credit[0]$_DFFE_PP_}
set added [cone_add_registers $missing $neighbour]

# Build the new cone and drive the registers from it
set nets [cone_build $cells]
cone_connect_registers $registers $nets

# Place the new cells beside the logic that they join
# Each pass reads every outside signal from its nearest copy and places the cells again.
cone_place
for {set pass 0} {$pass < 2} {incr pass} {
    cone_nearest_copies
    cone_place
}
cone_isolate
cone_place
cone_place_isolators
cone_write_chains $::env(ECO_FROM)/scan_chains.txt $eco_dir/scan_chains.txt [claim_chain_of [lindex $added end]] [llength $added]

# Legalize, repair the new cells and legalize what repair added
eco_legalize
cone_repair
eco_release_clock_tree
eco_legalize

# Route the changed nets, holding the wires that the edit leaves alone
eco_release_wires
global_route -end_incremental

set eco_spaced_slack $cone_spaced_slack
eco_detailed_route $eco_dir/drc.rpt $cone_hold_wires

# Swap Vt on the paths that the edit slowed, on the router's extraction
# A swap keeps the cell's footprint and pins, so the routing stands as it is.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
eco_read_spef $eco_dir/routed.spef
eco_timing "routed"
eco_freeze_clock_tree
repair_timing -setup -sequence vt_swap -setup_margin 0 -max_passes $eco_max_passes -skip_last_gasp
eco_release_clock_tree
eco_timing "after the Vt swap"
cone_write_counts $eco_dir/counts.txt

eco_save $before
