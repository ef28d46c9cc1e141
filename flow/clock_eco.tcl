# Macro clock tuning on the routed wires

source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_detail_route 1 $flow_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# Time on extracted wires
# The global router's estimate put the register tree about 30 ps later than extraction
# and the macro chains 15 to 28 ps later (run a0-w2-6), so an advance tuned on global
# wires fell by 2 to 18 ps once routed. The advance is judged here on the same
# extraction as at the finish.
proc extract_routed {} {
    global flow_dir platform_dir flow_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/8_clock_eco.spef
    foreach corner $flow_corners {
        read_spef -corner $corner $flow_dir/8_clock_eco.spef
    }
}
proc route_again {net_names} {
    global flow_dir
    foreach name [lsort -unique $net_names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/8_clock_eco_drc.rpt -verbose 1
    extract_routed
}
proc advances {} {
    global macros
    set result {}
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        dict set result $name [macro_advance $name]
    }
    return $result
}
proc print_range {label values} {
    puts [format "clock: macro advance %.1f to %.1f ps %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $label]
}
file delete -force $flow_dir/8_clock_eco_drc.rpt
extract_routed
set advance [advances]
print_range "on the routed wires" [dict values $advance]

# Step each macro outside the range by one buffer
# A macro too far ahead gets a weaker last buffer in the same place, so no routed cell
# moves. Each weaker master that fits the site is timed on the routed parasitics, and
# the one that lands nearest the aim is kept, because one fixed step of 20 ps took a
# macro from 59.5 to 39.5 ps (run a0-w4-2). One too close loses the last buffer of its
# chain where the chain has two. A macro that lost a buffer may then get a weaker one,
# and none is stepped further, so that two rounds cannot undo each other.
lassign $macro_eco_advance_range advance_low advance_high
proc weaken_last_buffer {name last value} {
    global macro_clock_step_buffers macro_eco_advance_aim
    set middle $macro_eco_advance_aim
    set original [$last getMaster]
    set best $original
    set best_value $value
    foreach master_name $macro_clock_step_buffers {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || [$master getWidth] > [$original getWidth]} continue
        $last swapMaster $master
        set trial [macro_advance $name]
        if {abs($trial - $middle) < abs($best_value - $middle)} {
            set best $master
            set best_value $trial
        }
    }
    $last swapMaster $best
    return [list [$best getName] $best_value]
}
set stepped {}
proc step_macros {rounds} {
    global advance stepped macros advance_low advance_high
    set any 0
    for {set round 0} {$round < $rounds} {incr round} {
        set touched {}
        foreach inst $macros {
            set name [string map {\\ {}} [$inst getName]]
            set value [dict get $advance $name]
            set terms [clock_terms $inst]
            set last [net_driver [[lindex $terms 0] getNet]]
            if {$value > $advance_high && [is_chain_buffer $last]
                    && [dict get [dict merge [dict create $name earlier] $stepped] $name] eq "earlier"} {
                set before [[$last getMaster] getName]
                unset_dont_touch [get_cells [$last getName]]
                lassign [weaken_last_buffer $name $last $value] master estimate
                set_dont_touch [get_cells [$last getName]]
                if {$master ne $before} {
                    lappend touched [[[$last findITerm A] getNet] getName] [[[$last findITerm Y] getNet] getName]
                }
                puts [format "clock: %s %.1f ps ahead, last buffer %s now %s, %.1f ps on the old wires" $name $value \
                    [$last getName] $master $estimate]
                dict set stepped $name later
            } elseif {$value < $advance_low && [is_chain_buffer $last] && [is_chain_buffer [net_driver [[$last findITerm A] getNet]]]
                    && [dict get [dict merge [dict create $name earlier] $stepped] $name] eq "earlier"} {
                set feed [[$last findITerm A] getNet]
                set old [[$last findITerm Y] getNet]
                unset_dont_touch [get_cells [$last getName]]
                foreach term $terms {
                    $term disconnect
                    $term connect $feed
                }
                puts [format "clock: %s %.1f ps ahead, buffer %s taken out" $name $value [$last getName]]
                odb::dbInst_destroy $last
                odb::dbNet_destroy $old
                lappend touched [$feed getName]
                dict set stepped $name earlier
            } elseif {$value < $advance_low || $value > $advance_high} {
                puts [format "clock: %s %.1f ps ahead, no step left" $name $value]
            }
        }
        if {![llength $touched]} break
        set any 1

        route_again $touched
        set advance [advances]
        print_range "after round $round" [dict values $advance]
    }
    return $any
}
step_macros 3
dict for {name value} $advance {
    puts [format "clock: %s %.1f ps ahead" $name $value]
}
puts "clock: [dict size $stepped] macro clock chains changed on the routed wires"

# Take out hold buffers that the macro inputs no longer need
# Hold repair before the advance was settled left buffers in front of macro inputs that
# now have 60 to 80 ps of hold slack at FF (run a0-w2-7). A buffer goes where every
# load behind it keeps the routed macro hold margin without the buffer's delay.
proc min_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min]
    if {![llength $paths]} {
        return -1e9
    }
    get_property $paths slack
}
proc take_out_hold_buffer {term} {
    global hold_cell_pattern macro_hold_routed_margin
    set buffer [net_driver [$term getNet]]
    if {$buffer eq "NULL" || ![string match $hold_cell_pattern [$buffer getName]]} {
        return NULL
    }
    set buffer_name [get_full_name [get_cells [$buffer getName]]]
    set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_min_rise] - [get_property [get_pins $buffer_name/A] arrival_min_rise]}]
    set output [[$buffer findITerm Y] getNet]
    set worst 1e9
    foreach load [$output getITerms] {
        if {[$load getInst] eq $buffer} continue
        set pin [get_pins [get_full_name [get_cells [[$load getInst] getName]]]/[[$load getMTerm] getName]]
        set worst [expr {min($worst, [min_slack $pin])}]
    }
    if {$worst - $delay < $macro_hold_routed_margin} {
        return NULL
    }
    set input [[$buffer findITerm A] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $buffer} continue
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return $input
}

# Walk each macro input back through its chain of hold buffers
proc take_out_hold_buffers {} {
    global macros
    set removed 0
    set touched {}
    foreach inst $macros {
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            while {[set net [take_out_hold_buffer $term]] ne "NULL"} {
                lappend touched [$net getName]
                incr removed
            }
        }
    }
    if {$removed} {
        route_again $touched
    }
    puts [format "repair: %d hold buffers taken out before macro inputs, hold %.1f ps, setup %.1f ps" $removed \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    return $removed
}
take_out_hold_buffers

# Route the nets with violations again
# The detailed router left 10 to 14 violations in runs a0-w4-2 to a0-w4-4, each between
# a macro clock net and its macro at the clock pin, or on the wide rule of the clock
# spine and port. Those nets lose their wires and are routed again. The same net routed
# alone came back the same way at a context bank's clock pin, and routing the nets of
# every cell near the violations with it made new ones nearby (run a0-w4-6), so where a
# violation stays every signal net is routed again from its global route. Clock nets keep
# their wires then, because routing them again too moved the macro clock advance by up
# to 11 ps (run a0-w4-12).
proc violation_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
    }
    close $file
    lsort -unique $nets
}
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
proc clear_violations {} {
    global flow_dir block
    set report $flow_dir/8_clock_eco_drc.rpt
    if {![file exists $report]} {
        set report $flow_dir/8_detail_route_drc.rpt
    }
    set nets [violation_nets $report]
    if {[llength $nets]} {
        puts "route: [violation_count $report] violations, [llength $nets] nets routed again"
        route_again $nets
        set report $flow_dir/8_clock_eco_drc.rpt
    }
    if {[violation_count $report]} {
        set all {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
                lappend all [$net getName]
            }
        }
        puts "route: [violation_count $report] violations, all [llength $all] routed signal nets routed again"
        route_again $all
    }
    puts "route: [violation_count $report] violations left"
}
clear_violations

# Step the macros that the last routes moved out of the range
# Taking out hold buffers and routing every net again moved two payload slices from
# 56.6 and 56.8 to 61.1 and 60.4 ps ahead at the final extraction (run a0-w4-12), so
# the advance is measured once more and a macro outside the range gets its step here.
set advance [advances]
print_range "after the last route" [dict values $advance]
if {[step_macros 1]} {
    clear_violations
    dict for {name value} $advance {
        puts [format "clock: %s %.1f ps ahead" $name $value]
    }
}

# Take out the hold buffers that the last step left without need
# The advance of the ICMP RAM rose from 47.9 to 50.8 ps after the first pass, which
# left 7 of its write data inputs held with 10 to 17 ps of slack without their buffers
# (run a0-w4-15). Clock wires stay as they are, so the advance holds.
if {[take_out_hold_buffers]} {
    clear_violations
    print_range "after the hold buffers" [dict values [advances]]
}

save_stage 8_clock_eco
