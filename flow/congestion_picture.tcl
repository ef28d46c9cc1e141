# Routing congestion map

source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_clock_tree 1 $flow_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stem $flow_dir/7_congestion_map

# Set the layers and their capacity as the global route stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Close the gaps between stacked macros as the global route stage does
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
puts "pictures: $gaps gaps between stacked macros closed on $gap_closed_layers"

# Route globally
file delete $stem.rpt
global_route -congestion_report_file $stem.rpt -verbose

# Write the capacity and use of every gcell by layer
# The gcell grid holds each layer's full track count as its capacity, and counts the
# tracks that blockages and adjustments take as used, so a layer runs over its adjusted
# capacity exactly where its use passes its capacity.
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set tech [[ord::get_db] getTech]
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] bottom top
set layers [lmap layer [$tech getLayers] {
    expr {[$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top ? $layer : [continue]}
}]
set layer_names [lmap layer $layers { $layer getName }]
set die [$block getDieArea]
set channel [open $stem.txt w]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $channel "layers $layer_names"
puts $channel "columns [lmap x $columns { microns $x }]"
puts $channel "rows [lmap y $rows { microns $y }]"
set tracks 0
set crowded 0
for {set row 0} {$row < [llength $rows]} {incr row} {
    for {set column 0} {$column < [llength $columns]} {incr column} {
        set line "$column $row"
        foreach layer $layers {
            set capacity [expr {round([$grid getCapacity $layer $column $row])}]
            set usage [expr {round([$grid getUsage $layer $column $row])}]
            append line " $capacity $usage"
            if {$usage > $capacity} {
                incr tracks [expr {$usage - $capacity}]
                incr crowded
            }
        }
        puts $channel $line
    }
}
close $channel
puts "pictures: [llength $columns] x [llength $rows] gcells on $layer_names written to $stem.txt"
puts "pictures: overflow $tracks tracks on $crowded gcell layers"

# Widen the picture to the east by a quarter of the die for the legend
set area [list [microns [$die xMin]] [microns [$die yMin]] \
    [microns [expr {[$die xMax] + ([$die xMax] - [$die xMin]) / 4}]] [microns [$die yMax]]]

# Write the macro boxes for their outlines
set labels [open ${stem}_labels.txt w]
puts $labels "area $area"
foreach inst $macros {
    set box [$inst getBBox]
    puts $labels "[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }] [$inst getName]"
}
close $labels
exit
