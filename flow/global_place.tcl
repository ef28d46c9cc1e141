# Global placement and scan stitching

source flow/common.tcl

# The scan inputs of the flops are open until the chains are stitched, so the
# constraints are checked after that.
load_stage 3_scan_swap 0
set block [ord::get_db_block]
set db [ord::get_db]

# Place globally
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density -skip_io
puts "place: global placement done"

# Sort instances along west-to-east rows, turning at each row
# Rows are bands of the given height, so that neighbours in the list are near in the layout.
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Split a list into parts whose lengths differ by one at most
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# Find the scan flops of each clock
set lite_flops {}
foreach pin [all_registers -clock lite_clk -clock_pins] {
    dict set lite_flops [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}
set core {}
set lite {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $lite_flops [string map {\\ {}} [$inst getName]]]} {
        lappend lite $inst
    } else {
        lappend core $inst
    }
}
set lite_chains $lite_chain_count
set core_chains [expr {$scan_chain_count - $lite_chains}]
puts "scan: [llength $core] core_clk flops in $core_chains chains, [llength $lite] lite_clk flops in $lite_chains chains"

# Find the first stages of the reset synchronizers
# A first stage samples a reset port straight or through one inverter or buffer.
set reset_nets {}
foreach port {rst_n s_axil_aresetn} {
    set net [[$block findBTerm $port] getNet]
    dict set reset_nets [$net getName] 1
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [llength [$inst getITerms]] <= 4} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    dict set reset_nets [[$out getNet] getName] 1
                }
            }
        }
    }
}
proc first_stage {inst} {
    global reset_nets
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [dict exists $reset_nets [$net getName]]}
}

# Order each clock's flops and cut them into chains
set band [expr {[microns [[$block getCoreArea] dy]] / 8.0}]
set chains [concat [split_even [snake_order $core $band] $core_chains] [split_even [snake_order $lite $band] $lite_chains]]

# Stitch the chains
# A chain may not end on a synchronizer's first stage, so such a flop swaps with the one before it.
set index 0
set lengths {}
foreach chain $chains {
    if {[first_stage [lindex $chain end]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$index"]
        [$block findBTerm "scan_in\[$index\]"] connect $source
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain_${index}_[llength $lengths]_[$inst getId]"]
            $output connect $source
        }
    }

    # Drive the scan output from the chain end through a gate that scan_en opens
    # The gate keeps the scan output constant in the functional mode, where it has no budget.
    # The cell that drove the scan output before, a tie or a buffer from scan_in, goes.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set readers [lsearch -all [lmap term [$old getITerms] { $term isInputSignal }] 1]
        if {![llength $readers] && ![llength [$old getBTerms]]} {
            foreach term [$old getITerms] {
                if {[regexp {^(TIE|BUF)} [[[$term getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$index"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set output [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $output
    $port connect $output
    lappend lengths [llength $chain]
    incr index
}
puts "scan: chain lengths $lengths"

# Record the chain lengths for the shift simulation
set record [open $flow_dir/scan_chains.txt w]
puts $record [join $lengths \n]
close $record

# Split loads into groups of at most the fanout by halving the longer side of their spread
proc split_near {terms fanout} {
    if {[llength $terms] <= $fanout} {
        return [list $terms]
    }
    set points [lmap term $terms { concat [[$term getInst] getLocation] [list $term] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_near [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [split_near [lrange $sorted $half end] $fanout]]
}

# Build a buffer tree on scan_en
# Loads are grouped by place, a buffer at the middle of each group, until one root is left.
# Above the leaves the groups span long wires, so those levels take the root's buffer: a
# small buffer there left 325 ps of slew at a leaf buffer against 320 (run a0-w4-4).
# The leaves are grouped along bands of rows, and the levels above them by halving their
# spread, since a group of the band order could span the die and left 365 ps of slew at
# the far buffers of a 535 um net (run a0-w4-11).
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set loads [lmap term [$scan_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
set level 0
set leaf_master [$db findMaster $scan_enable_buffer]
set root_master [$db findMaster $scan_enable_root]
set buffers 0
while {[llength $loads] > 1} {
    set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set master [expr {$level == 0 ? $leaf_master : $root_master}]
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 [lmap term $loads {
        lassign [[$term getInst] getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $term
    }]]] { lindex $item 2 }]
    set grouped [expr {$level == 0 ? [split_even $ordered $groups] : [split_near $loads $scan_enable_fanout]}]
    set next {}
    set group_index 0
    foreach group $grouped {
        set name "scan_en_tree_${level}_$group_index"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach term $group {
            $term disconnect
            $term connect $net
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        lappend next [$buffer findITerm A]
        incr group_index
        incr buffers
    }
    set loads $next
    incr level
}
foreach term $loads {
    $term connect $scan_net
}
puts "scan: scan_en tree of $buffers buffers in $level levels"

# Connect the new cells to the supplies
global_connect
check_constraints

save_stage 4_global_place
write_verilog $flow_dir/4_global_place.v
