# Routing congestion picture

source flow/common.tcl
set def_file $::env(DEF_FILE)
set stage_dir [file dirname $def_file]

# Read the layout, the libraries and the clocks
# The router keeps clock nets on their own layers only when the timer knows the clocks.
read_kit_lef
read_def $def_file
read_kit_liberty
read_constraints 0
puts "pictures: read $def_file with the libraries and constraints"

# Set a display control, going on past a name that this viewer lacks
proc show {control visible} {
    if {[catch {gui::set_display_controls $control visible $visible} message]} {
        puts "pictures: no display control $control"
    }
}

# Count the gcell edges over capacity and the tracks they lack in a congestion report
# The router writes no report when no edge is over capacity.
proc report_overflow {file} {
    if {![file exists $file]} {
        return "0 tracks over capacity, no congestion report"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set edges 0
    set tracks 0
    foreach {match count} [regexp -all -inline {(?:overflow|congestion):(\d+)} $text] {
        incr edges
        incr tracks $count
    }
    return "$tracks tracks over capacity on $edges gcell edges"
}

# Route and draw, leaving the viewer on an error
proc draw {stem stage_dir} {
    global signal_layers clock_layers route_adjustments stack_gap_limit gap_closed_layers gap_adjustment gap_reach
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Set the layers and their capacity as the flow does
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }

    # Close the gaps between stacked macros to horizontal wires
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
    puts "pictures: global routing in the viewer, a few minutes"
    file delete ${stem}_viewer.rpt
    set start [clock seconds]
    global_route -congestion_report_file ${stem}_viewer.rpt -verbose
    puts "pictures: global routing took [expr {[clock seconds] - $start}] s"

    # Compare the overflow with the flow's own global routing
    # The flow routed this placement incrementally after repair, so its repaired report
    # is the one to compare with. The last congestion table of its log is that of the
    # first full route, before repair.
    puts "pictures: overflow in the viewer, [report_overflow ${stem}_viewer.rpt]"
    puts "pictures: overflow in the flow after repair, [report_overflow $stage_dir/7_congestion_repaired.rpt]"
    set log_file $stage_dir/7_global_route.log
    if {![file exists $log_file]} {
        error "no flow log $log_file"
    }
    set channel [open $log_file]
    set total ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s} $line]} {
            set total $line
        }
    }
    close $channel
    if {$total eq ""} {
        error "no congestion table in $log_file"
    }
    puts "pictures: total row of the flow's congestion table: [regsub -all {\s+} [string trim $total] { }]"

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

    # Draw the congestion map alone
    gui::set_heatmap Routing ShowLegend 1
    show "*" false
    show "Heat Maps/Routing Congestion" true
    save_image -area $area -width 600 $stem.png
    puts "pictures: wrote $stem.png"
}
if {[catch {draw $stage_dir/7_congestion $stage_dir} message]} {
    puts "pictures: $message"
    exit 1
}
exit
