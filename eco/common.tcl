# ECO round procedures

source flow/common.tcl
source eco/settings.tcl
set core_period $b0_period
set eco_from $::env(ECO_FROM)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Load the routed database of the round before with its extraction
proc eco_load {} {
    global eco_from eco_corners signal_layers clock_layers route_adjustments
    set ::clock_tree_built 1
    puts "stage: loading $eco_from/final.odb"
    read_kit_liberty $eco_corners
    read_db $eco_from/final.odb
    read_constraints
    eco_read_spef $eco_from/final.spef
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# Read parasitics for every corner, then the constraints again
# The port budgets count from the mean clock arrival, which is taken when the SDC is
# read, so the SDC follows the SPEF.
proc eco_read_spef {file} {
    global eco_corners
    foreach corner $eco_corners {
        read_spef -corner $corner $file
    }
    read_sdc constraints/oakham_encap_func.sdc
    set_propagated_clock [all_clocks]
}

# Print setup and hold at the B0 period
proc eco_timing {label} {
    set violators [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]
    set line [format "%s: setup %.1f ps, TNS %.1f ps, %d failing ends, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [llength $violators] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts "report: $line"
    return $line
}

# Hold the clock tree still
# Every cell that drives a clock net is marked dont_touch for the repair, so that no step
# sizes, moves or removes a tree cell. Cells marked before, such as the macro clock
# chains, keep their mark, and the others lose it again before the database is written.
proc eco_freeze_clock_tree {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![$inst isDoNotTouch]} {
                lappend cells $inst
            }
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    set ::eco_frozen_cells $cells
    puts "repair: [llength $cells] clock tree cells held"
}

proc eco_release_clock_tree {} {
    foreach inst $::eco_frozen_cells {
        $inst setDoNotTouch 0
    }
}

# Record every cell with its master, place and nets
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [eco_signal_nets $inst]]
    }
    set ::eco_snapshot $snapshot
}

proc eco_signal_nets {inst} {
    set names {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend names [$net getName]
    }
    return $names
}

# Cells that are new or have another master than in the snapshot
proc eco_changed_cells {} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_snapshot $name] || [lindex [dict get $::eco_snapshot $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the new and resized cells alone
proc eco_legalize {} {
    global eco_max_displacement
    set changed [eco_changed_cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "stage: legalizing [llength $changed] new and resized cells, [llength $locked] cells locked"
    detailed_placement -max_displacement $eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take out the wires of every net whose pins changed or moved
proc eco_release_wires {} {
    set block [ord::get_db_block]
    set names {}
    set current [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        if {[dict exists $::eco_snapshot $name]} {
            lassign [dict get $::eco_snapshot $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
        }
        lappend names {*}[eco_signal_nets $inst]
    }

    # Add the nets of removed cells, whose neighbours took over their loads
    dict for {name record} $::eco_snapshot {
        if {![dict exists $current $name]} {
            lappend names {*}[lindex $record 3]
        }
    }

    set released 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    puts "route: wires of $released nets taken out"
}

# Routed nets among the given ones with wire inside any of the boxes {x0 y0 x1 y1}
# A via counts on its lower layer. With no layers given, every layer counts.
proc eco_nets_in_boxes {nets boxes layers} {
    set bin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                dict lappend bins $column,$row $box
            }
        }
    }

    set found [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            if {[llength $layers]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $layers} continue
            }
            set sx0 [$shape xMin]
            set sy0 [$shape yMin]
            set sx1 [$shape xMax]
            set sy1 [$shape yMax]
            for {set column [expr {$sx0 / $bin}]} {!$hit && $column <= $sx1 / $bin} {incr column} {
                for {set row [expr {$sy0 / $bin}]} {!$hit && $row <= $sy1 / $bin} {incr row} {
                    if {![dict exists $bins $column,$row]} continue
                    foreach box [dict get $bins $column,$row] {
                        lassign $box x0 y0 x1 y1
                        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
        if {$hit} {
            dict set found $net 1
        }
    }
    return $found
}

# Give the late changed nets double spacing
# Among held wires the router gave the late nets of the edit no room of their own, so
# their coupling doubled and the edit's worst path lost 32 ps at 943 ps (run
# eco-route-1). With the rule the router keeps them apart by other tracks or by moving
# free neighbours. The rule stays on the nets, so that a later round keeps it too.
proc eco_space_late_nets {} {
    global eco_spaced_slack eco_spaced_layers
    if {$eco_spaced_slack eq ""} {
        puts "route: no changed net gets double spacing"
        return
    }
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule eco_spaced_rule] eq "NULL"} {
        set spacings {}
        foreach layer $eco_spaced_layers {
            lappend spacings $layer *2
        }
        create_ndr -name eco_spaced_rule -spacing $spacings
    }

    set spaced 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set slack [get_property [get_pins [$term getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $eco_spaced_slack} {
                assign_ndr -ndr eco_spaced_rule -net [$net getName]
                incr spaced
            }
            break
        }
    }
    puts "route: $spaced changed nets under $eco_spaced_slack ps of setup slack get double spacing"
}

# Hold the wires of the nets that the edit leaves alone
# The router moves any routed wire in its way and then the wires that those meet: in
# release 1.3's ECO it moved 1,031 nets that the edit does not touch, nine clock nets
# among them (run eco-route-1). Every wire is set FIXED for the route but the signal nets
# that cross a new or resized cell on the free layers, because those can shut in its
# pins. Clock nets are always held, since the tree is frozen.
proc eco_hold_wires {} {
    global eco_free_layers
    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWireType] ne "ROUTED"} continue
        lappend routed $net
    }
    set boxes {}
    foreach inst [eco_changed_cells] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set over [eco_nets_in_boxes $routed $boxes $eco_free_layers]

    set held {}
    foreach net $routed {
        if {[dict exists $over $net] && [$net getSigType] eq "SIGNAL"} continue
        $net setWireType FIXED
        lappend held $net
    }
    puts "route: [llength $held] routed nets held, [expr {[llength $routed] - [llength $held]}] left free over the changed cells"
    return $held
}

# Free the held nets at the violations that a route left
# The violations' own nets go free, and so do held signal nets with wire within the
# margin (um) of a violation.
proc eco_free_knots {file held margin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grow [expr {round($margin * $dbu)}]
    set block [ord::get_db_block]

    set candidates {}
    foreach net $held {
        if {[$net getWireType] eq "FIXED" && [$net getSigType] eq "SIGNAL"} {
            lappend candidates $net
        }
    }
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
            [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
    }
    set freed [eco_nets_in_boxes $candidates $boxes {}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net in $candidates} {
            dict set freed $net 1
        }
    }
    foreach net [dict keys $freed] {
        $net setWireType ROUTED
    }
    return [dict size $freed]
}

# Route the changed nets in detail on the router's own thread count
# A route that leaves violations frees the held nets around them and goes on from its
# wires, up to eco_knot_rounds times, each round a margin further out.
proc eco_detailed_route {drc {hold 1}} {
    global eco_knot_rounds eco_knot_margin
    set threads [ord::thread_count]
    set_thread_count $::env(ROUTE_THREADS)
    set held {}
    if {$hold} {
        eco_space_late_nets
        set held [eco_hold_wires]
    }
    detailed_route -output_drc $drc -verbose 1

    # Free the knots and route again
    for {set round 1} {$round <= $eco_knot_rounds} {incr round} {
        set violations [eco_drc_count $drc]
        if {!$violations} break
        set freed [eco_free_knots $drc $held [expr {$round * $eco_knot_margin}]]
        puts "route: round $round, $violations violations left, $freed held nets freed around them"
        if {!$freed} break
        detailed_route -output_drc $drc -verbose 1
    }

    # Give the held wires their type back
    foreach net $held {
        $net setWireType ROUTED
    }
    set_thread_count $threads
}

# Count the violations of the detailed router's report
proc eco_drc_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Write the round's database, extract and report it
# A metal-only change keeps every cell of the base layers, so it leaves the rows as
# they are (refill 0).
proc eco_save {before {refill 1}} {
    global eco_dir platform_dir filler_masters

    # Refill the rows
    if {$refill} {
        filler_placement $filler_masters
        global_connect
        if {[catch {check_placement -verbose} message]} {
            error "placement is not legal after filling: $message"
        }
    }

    # Hold back a database that the router left with violations
    set violations [eco_drc_count $eco_dir/drc.rpt]
    puts "report: $violations violations left by the detailed router"
    if {$violations} {
        write_db $eco_dir/failed.odb
        error "route: $violations violations in $eco_dir/drc.rpt, database written as failed.odb"
    }

    # Write the database before extraction, which drops the router's patches
    write_db $eco_dir/final.odb.new
    write_def $eco_dir/final.def
    write_verilog $eco_dir/final.v

    # Extract and time at the B0 period
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/final.spef
    eco_read_spef $eco_dir/final.spef
    set after [eco_timing after]
    set report $eco_dir/timing.rpt
    report_checks -path_delay max -group_path_count 10 -scene ss -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 10 -scene ff -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set channel [open $eco_dir/summary.txt w]
    puts $channel "$before\n$after\nrouter violations: $violations"
    close $channel

    # Publish the database last, so that a failed round leaves none behind
    file rename -force $eco_dir/final.odb.new $eco_dir/final.odb
    puts "stage: wrote $eco_dir/final.odb, final.def, final.v and final.spef"
}
