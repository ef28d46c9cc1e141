# Clock trees and repair after them

source flow/common.tcl
load_stage 5_detail_place 1 $flow_corners
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Late arrival at a pin, the worst over the corners, in ps
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

# Mean of a list
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Centre of a placed pin in um
proc term_centre {term} {
    set box [$term getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flop clock pins of one clock
proc flop_clock_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} continue
        set pin
    }
}

# Unhook the macro clock pins
# The tree builder would put the macros on a tree of their own, clocked far from the
# registers around them, so they get branches of their own once the tree stands.
set core_net [[$block findBTerm clk] getNet]
set macro_clock_terms {}
foreach term [$core_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_terms $term
    }
}
foreach term $macro_clock_terms {
    $term disconnect
}
puts "clock: [llength $macro_clock_terms] macro clock pins taken off core_clk"

# Find the centre of the macro field
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set bottom [expr {min($bottom, [microns [$box yMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
    set top [expr {max($top, [microns [$box yMax]])}]
}
set centre_x [expr {($left + $right) / 2}]
set centre_y [expr {($bottom + $top) / 2}]

# Build the trunk from the north port to the centre of the field
# The first buffer stands under the port, the second at the centre, and the tree is
# built below the second. Both buffers are fixed so that repair keeps them.
set port_box [[$block findBTerm clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
set head [insert_buffer -net clk -buffer_cell $trunk_buffer -location [list $port_x [expr {$core_top - 2.0}]] \
    -buffer_name clock_trunk_head -net_name clock_trunk]
set head_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $head]/Y]]]
set foot [insert_buffer -net $head_net -buffer_cell $trunk_buffer -location [list $centre_x $centre_y] \
    -buffer_name clock_trunk_foot -net_name clock_trunk]

# Read the trunk nets again, since the second buffer took a new net behind the first
set head_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $head]/Y]]]
set foot_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $foot]/Y]]]
set_dont_touch [list $head $foot]
puts [format "clock: trunk from (%.1f, %.1f) to (%.1f, %.1f) um" $port_x $core_top $centre_x $centre_y]

# Give the trunk nets a wide rule at double spacing
# The kit allows only the widths of its width table on M4 to M7, and twice the least
# width is not among them, so the trunk takes the next wider one. The port net keeps
# the default rule, since a wide wire ending on the narrow port pin made a shape that is
# not a rectangle on M7 (run a0-w4-5).
set spacings {}
foreach {layer width} $trunk_rule_widths {
    lappend spacings $layer *2
}
create_ndr -name clock_trunk_rule -width $trunk_rule_widths -spacing $spacings
foreach net [list $head_net $foot_net] {
    assign_ndr -ndr clock_trunk_rule -net $net
}

# Build the trees behind the clock gates first, then below the trunk and the lite_clk port
# The second tree counts the delay behind each gate, so gated registers are balanced
# against the rest only when their own trees stand already.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        lappend gate_nets [$net getName]
    }
}
set lite_net [[[$block findBTerm s_axil_aclk] getNet] getName]
clock_tree_synthesis -clk_nets $gate_nets -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [list $foot_net $lite_net] -max_skew $clock_max_skew
estimate_parasitics -placement
puts "clock: trees built behind [llength $gate_nets] clock gates, then below the trunk and the lite_clk port"

# Feed the macros from a spine of their own off the trunk
# Long wires from the register tree to the macros at the north edge would slow the whole
# tree, so one buffer under the trunk head drives every macro branch. The spine is long,
# so it takes the trunk's wide rule too.
set pin_sum 0.0
foreach term $macro_clock_terms {
    set pin_sum [expr {$pin_sum + [lindex [term_centre $term] 0]}]
}
set spine_x [expr {$pin_sum / [llength $macro_clock_terms]}]
set spine [odb::dbInst_create $block [$db findMaster $trunk_buffer] macro_clock_spine_buffer]
$spine setLocation [dbu $spine_x] [dbu [expr {$core_top - 3.0}]]
$spine setPlacementStatus PLACED
[$spine findITerm A] connect [$block findNet $head_net]
set spine_net [odb::dbNet_create $block macro_clock_spine]
[$spine findITerm Y] connect $spine_net
global_connect
set_dont_touch [get_cells macro_clock_spine_buffer]
assign_ndr -ndr clock_trunk_rule -net macro_clock_spine
puts [format "clock: macro spine at x %.1f um" $spine_x]

# Give each macro a clock buffer of its own beside its clock pin
proc clock_load_pins {name terms} {
    lmap term $terms { get_pins $name/[[$term getMTerm] getName] }
}
set macros {}
foreach term $macro_clock_terms {
    dict lappend macros [$term getInst] $term
}
set macro_clocks {}
dict for {inst terms} $macros {
    set name [string map {\\ {}} [$inst getName]]
    lassign [term_centre [lindex $terms 0]] pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_x - [microns [$box xMax]]) < abs($pin_x - [microns [$box xMin]])} {
        set buffer_x [expr {[microns [$box xMax]] + $macro_halo_x + 0.5}]
    } else {
        set buffer_x [expr {[microns [$box xMin]] - $macro_halo_x - 1.5}]
    }
    foreach term $terms {
        $term connect $spine_net
    }
    set buffer [insert_buffer -load_pins [clock_load_pins $name $terms] -buffer_cell $macro_clock_buffer \
        -location [list $buffer_x $pin_y] -buffer_name macro_clock -net_name macro_clock]
    dict set macro_clocks $name [dict create drivers [macro_driver_arrival $name] terms $terms \
        buffers [list $buffer] place [list $buffer_x $pin_y]]
}
estimate_parasitics -placement

# Delay each macro clock to the planned advance over its input registers
# The advance buys the hold time of the macro inputs, which have setup to spare.
for {set round 0} {$round < 12} {incr round} {
    set changed 0
    dict for {name item} $macro_clocks {
        if {[macro_advance $name [dict get $item drivers]] > $macro_tree_advance_max} {
            set buffer [insert_buffer -load_pins [clock_load_pins $name [dict get $item terms]] \
                -buffer_cell $macro_clock_buffer -location [dict get $item place] \
                -buffer_name macro_clock -net_name macro_clock]
            dict lappend macro_clocks $name buffers $buffer
            incr changed
        }
    }
    estimate_parasitics -placement
    if {!$changed} break
}

# Report the advance of each macro
set advances {}
set all_buffers {}
dict for {name item} $macro_clocks {
    set advance [macro_advance $name [dict get $item drivers]]
    lappend advances $advance
    lappend all_buffers {*}[dict get $item buffers]
    puts [format "clock: macro %s is %.1f ps ahead of its input registers (%d buffers)" \
        $name $advance [llength [dict get $item buffers]]]
}
puts [format "clock: macro advance %.1f to %.1f ps" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
set_dont_touch $all_buffers

# Delay lite_clk to the insertion of core_clk
# The tree of the smaller clock is shorter, and the skew between the two lands on every
# management path, so buffers go in at its port until the means agree.
set core_pins [flop_clock_pins core_clk]
set lite_pins [flop_clock_pins lite_clk]
set added 0
set step 0.0
while 1 {
    set core_mean [mean [lmap pin $core_pins { arrival $pin }]]
    set lite_mean [mean [lmap pin $lite_pins { arrival $pin }]]
    if {$added} {
        set step [expr {$lite_mean - $last_mean}]
    }
    set last_mean $lite_mean
    set gap [expr {$core_mean - $lite_mean}]
    if {$gap < $lite_balance_tolerance || $gap < $step / 2 || $added >= 20} break
    insert_buffer -net s_axil_aclk -buffer_cell $lite_delay_buffer -location [list $port_x [expr {$core_top - 4.0}]] \
        -buffer_name lite_clock_delay -net_name lite_clock_delay
    estimate_parasitics -placement
    incr added
}
puts [format "clock: %d buffers at the lite_clk port, mean arrival core %.1f ps, lite %.1f ps" $added $core_mean $lite_mean]

# Time the ports against the built trees
# The port budgets count from the mean arrival at the registers, so the constraints are
# read again now that the tree gives that arrival.
set ::clock_tree_built 1
set constraint_file constraints/oakham_encap_func.sdc
read_sdc $constraint_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Delay early registers that feed macro inputs
# The macro advance is tuned to the mean of each macro's input registers, and every
# macro input needs 50 ps of hold. Registers on early leaves of the tree left the write
# data of the connection parameter RAM short of hold, so that hold buffers stood before
# 16% of its pins (run a0-w4-4). Such a register gets a clock buffer of its own on its
# leaf, where the paths that it launches have setup to spare.
proc macro_hold_short {} {
    global macro_skew_hold_target
    set short [dict create]
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        foreach path [find_timing_paths -to $pin -path_delay min -corner ff -group_path_count 4 -endpoint_path_count 4] {
            set slack [get_property $path slack]
            if {$slack >= $macro_skew_hold_target} continue
            set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
            if {![llength [get_pins -quiet $register/CLK]]} continue
            dict set short $register 1
        }
    }
    return $short
}
set delayed 0
set leaves 0
set short [macro_hold_short]
set first_count [dict size $short]
for {set pass 0} {$pass < $macro_skew_passes && [dict size $short]} {incr pass} {
    set groups [dict create]
    dict for {register unused} $short {
        set clock_pin [get_pins $register/CLK]
        set launch [find_timing_paths -from $clock_pin -path_delay max -corner ss]
        if {[llength $launch] && [get_property [lindex $launch 0] slack] < $macro_skew_setup_reserve} continue
        set leaf [[sta::sta_to_db_pin $clock_pin] getNet]
        dict lappend groups [$leaf getName] $clock_pin
    }
    if {![dict size $groups]} break
    dict for {leaf pins} $groups {
        # Split a leaf's delayed pins into groups of neighbours, to hold the buffer's slew
        set placed [lmap pin $pins {
            set centre [term_centre [sta::sta_to_db_pin $pin]]
            list $pin [lindex $centre 0] [lindex $centre 1]
        }]
        set placed [lsort -real -index 1 [lsort -real -index 2 $placed]]
        for {set first 0} {$first < [llength $placed]} {incr first $macro_skew_fanout} {
            set group [lrange $placed $first [expr {$first + $macro_skew_fanout - 1}]]
            set xs [lmap entry $group { lindex $entry 1 }]
            set ys [lmap entry $group { lindex $entry 2 }]
            insert_buffer -load_pins [lmap entry $group { lindex $entry 0 }] -buffer_cell $macro_skew_buffer \
                -location [list [mean $xs] [mean $ys]] -buffer_name macro_input_skew -net_name macro_input_skew
            incr delayed [llength $group]
            incr leaves
        }
    }
    estimate_parasitics -placement
    set short [macro_hold_short]
}
puts [format "clock: %d registers feeding macro inputs short of hold, %d clock pins delayed by %d buffers, %d short after" \
    $first_count $delayed $leaves [dict size $short]]

# Repair setup at the layout period and hold at both corners
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
repair_timing -setup -skip_pin_swap
guard_macro_hold
repair_timing -hold -hold_margin $hold_margin
release_macro_hold

# Repair hold in the shift mode
# The functional mode holds the scan inputs constant, so their paths to the first flop
# of each chain are timed only in the shift mode, which is read for this repair alone.
unset_case_analysis [get_ports scan_in*]
read_sdc constraints/oakham_encap_scan_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
puts [format "repair: shift mode hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
read_sdc $constraint_file
set_propagated_clock [all_clocks]
puts [format "repair: after the tree, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Count the new cells at macro inputs
set new_cells 0
set macro_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    incr new_cells
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach term [[$output getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            incr macro_buffers
            break
        }
    }
}
puts "repair: $new_cells cells added after the tree, $macro_buffers of them drive macro inputs"

# Measure the spread of the registers on port paths
# The port budgets count from the mean arrival, so these registers must stay near it.
foreach clock {core_clk lite_clk} {
    set pins [flop_clock_pins $clock]
    set clock_mean [mean [lmap pin $pins { arrival $pin }]]
    set port_cells {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in {clk s_axil_aclk}} continue
        lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
    foreach port [get_ports -filter "direction == output"] {
        lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells]
    }
    set spread 0.0
    set count 0
    foreach cell [lsort -unique $port_cells] {
        if {![string match SDF* [get_property $cell ref_name]]} continue
        set pin [get_pins [get_full_name $cell]/CLK]
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 && [get_full_name [get_property $pin clocks]] ne $clock} continue
        set spread [expr {max($spread, abs([arrival $pin] - $clock_mean))}]
        incr count
    }
    puts [format "clock: %s mean arrival %.1f ps, %d port registers within %.1f ps of it" $clock $clock_mean $count $spread]
}

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}
puts "place: detailed placement legal after the tree"

save_stage 6_clock_tree
write_verilog $flow_dir/6_clock_tree.v
