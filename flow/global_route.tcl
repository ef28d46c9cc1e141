# Global routing and repair on its wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_clock_tree 1 $flow_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Set the layers and their capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Close the gaps between stacked macros to horizontal wires
# The 1.08 um gap between two macros of a stack holds no cells and no pins, but the
# router ran up to two tracks over capacity on M2 through it (run a0-w2-3), so those
# wires go round the stack instead. The region reaches one gcell into each macro,
# because the gcells across a macro edge kept the gap's share of their M2 and M4
# tracks and ran over capacity there (run a0-w4-7).
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set gaps 0
foreach lower $macros {
    set low [$lower getBBox]
    foreach upper $macros {
        set high [$upper getBBox]
        set gap [expr {[$high yMin] - [$low yMax]}]
        set left [expr {max([$low xMin], [$high xMin])}]
        set right [expr {min([$low xMax], [$high xMax])}]
        if {$gap <= 0 || $gap > [dbu $stack_gap_limit] || $right <= $left} continue
        foreach layer $gap_closed_layers {
            set_global_routing_region_adjustment [list [microns $left] [expr {[microns [$low yMax]] - $gap_reach}] [microns $right] [expr {[microns [$high yMin]] + $gap_reach}]] \
                -layer $layer -adjustment $gap_adjustment
        }
        incr gaps
    }
}
puts "route: $gaps gaps between stacked macros closed on $gap_closed_layers"

# Route globally
# The router writes no report when no edge is over capacity, so an old one is removed first.
file delete $flow_dir/7_congestion.rpt $flow_dir/7_congestion_repaired.rpt
global_route -congestion_report_file $flow_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Retune the macro clock advance on the global wires
# The advance was set on placement estimates, and the routed branches move by up to
# 30 ps, so each macro gains or loses a buffer of its chain until it lies in range.
# A macro that one buffer steps right over the range keeps the second state.
lassign $macro_route_advance_range advance_low advance_high
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set turned {}
set tuned {}
for {set round 0} {$round < 6} {incr round} {
    set longer {}
    set shorter {}
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        set advance [macro_advance $name]
        set last [net_driver [[lindex [clock_terms $inst] 0] getNet]]
        if {[dict exists $turned $name]} continue
        if {$advance > $advance_high} {
            lappend longer $inst
        } elseif {$advance < $advance_low && [is_chain_buffer $last]
                && [is_chain_buffer [net_driver [[$last findITerm A] getNet]]]} {
            lappend shorter $inst
        }
    }
    foreach inst [concat $longer $shorter] {
        set name [string map {\\ {}} [$inst getName]]
        set direction [expr {$inst in $longer ? "longer" : "shorter"}]
        if {[dict exists $tuned $name] && [dict get $tuned $name] ne $direction} {
            dict set turned $name 1
        }
        dict set tuned $name $direction
    }
    if {![llength $longer] && ![llength $shorter]} break
    global_route -start_incremental
    foreach inst $longer {
        set name [string map {\\ {}} [$inst getName]]
        set last [net_driver [[lindex [clock_terms $inst] 0] getNet]]
        lassign [$last getLocation] x y
        set buffer [insert_buffer -load_pins [lmap term [clock_terms $inst] { get_pins $name/[[$term getMTerm] getName] }] \
            -buffer_cell $macro_clock_buffer -location [list [microns $x] [microns $y]] \
            -buffer_name macro_clock -net_name macro_clock]
        set_dont_touch $buffer
    }
    foreach inst $shorter {
        set last [net_driver [[lindex [clock_terms $inst] 0] getNet]]
        set feed [[$last findITerm A] getNet]
        set old [[$last findITerm Y] getNet]
        unset_dont_touch [get_cells [$last getName]]
        foreach term [clock_terms $inst] {
            $term disconnect
            $term connect $feed
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $old
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "route: round $round of macro clock tuning, [llength $longer] buffers added, [llength $shorter] taken out"
}
set advances [lmap inst $macros { macro_advance [string map {\\ {}} [$inst getName]] }]
puts [format "route: macro advance %.1f to %.1f ps on the global wires" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]

# Balance lite_clk to core_clk again on the global wires
# A delay buffer goes in at the lite_clk port while the gap to core_clk is more than
# half the delay of such a buffer.
proc flop_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}
set port_net [[$block findBTerm s_axil_aclk] getNet]
set first [net_driver $port_net]
foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
        set first [$term getInst]
    }
}
set first_name [get_full_name [get_cells [$first getName]]]
set step [expr {[get_property [get_pins $first_name/Y] arrival_max_rise] - [get_property [get_pins $first_name/A] arrival_max_rise]}]
lassign [$first getLocation] first_x first_y
for {set round 0} {$round < 3} {incr round} {
    set gap [expr {[flop_mean core_clk] - [flop_mean lite_clk]}]
    if {$gap < $step / 2} break
    global_route -start_incremental
    insert_buffer -net s_axil_aclk -buffer_cell $lite_delay_buffer -location [list [microns $first_x] [microns $first_y]] \
        -buffer_name lite_clock_delay -net_name lite_clock_delay
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts [format "route: lite_clk %.1f ps before core_clk on the global wires, after %d more buffers" \
    [expr {[flop_mean core_clk] - [flop_mean lite_clk]}] $round]

# Repair slew, capacitance and timing on the global wires
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
guard_macro_hold
repair_timing -hold -hold_margin $hold_margin
release_macro_hold
detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}
global_route -end_incremental -congestion_report_file $flow_dir/7_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "route: repaired on global wires, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 7_global_route
write_guides $flow_dir/7_global_route.guide
