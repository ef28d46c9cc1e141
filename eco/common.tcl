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

# Count the violations of the detailed router's report
proc eco_drc_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Write the round's database, extract and report it
proc eco_save {before} {
    global eco_dir platform_dir filler_masters

    # Refill the rows
    filler_placement $filler_masters
    global_connect
    if {[catch {check_placement -verbose} message]} {
        error "placement is not legal after filling: $message"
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
