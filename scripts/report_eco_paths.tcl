# Paths of the functional ECO

source flow/common.tcl
set ::clock_tree_built 1
set database $::env(PATHS_DIR)
set report $::env(PATHS_REPORT)

# Load a routed database with its extraction at both corners
read_kit_liberty $flow_corners
read_db $database/final.odb
read_constraints 0
foreach corner $flow_corners {
    read_spef -corner $corner $database/final.spef
}
set block [ord::get_db_block]

# Gather the ends that the change drives
# The credit and ready_q exist before and after the change, so they compare the two
# databases, and the new registers are present after it alone.
set ends {}
foreach pattern {u_desc_queue.credit* u_desc_queue.later_credit* u_desc_queue.uncorrected* u_ingress.ready_q*} {
    foreach cell [get_cells -quiet $pattern] {
        lappend ends [get_pins [get_full_name $cell]/D]
    }
}
if {![llength $ends]} {
    error "check: no credit or ready register in $database"
}
set new_cells [get_cells -quiet cone_cell_*]
puts "report: $database, [llength $ends] ends, [llength $new_cells] new cells"

set channel [open $report w]
foreach period $report_periods {
    set core_period $period
    read_sdc constraints/oakham_encap_func.sdc
    set_propagated_clock [all_clocks]

    # Worst setup at SS and hold at FF of each end
    puts $channel "== $period ps, $database"
    foreach end $ends {
        set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -scene ss] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scene ff] 0] slack]
        puts $channel [format "%-45s setup %7.1f ps  hold %6.1f ps" [get_full_name $end] $setup $hold]
    }

    # Worst paths through the new cells
    if {[llength $new_cells]} {
        set setup [find_timing_paths -through $new_cells -path_delay max -scene ss -group_path_count 1]
        set hold [find_timing_paths -through $new_cells -path_delay min -scene ff -group_path_count 1]
        puts $channel [format "through the new cells: setup %.1f ps at SS, hold %.1f ps at FF" \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
        with_output_to_variable text {
            report_checks -through $new_cells -path_delay max -scene ss -digits 1
            report_checks -through $new_cells -path_delay min -scene ff -digits 1
        }
        puts $channel $text
    }
}

# Clock arrival of the new registers against the other registers of their leaf
set registers [get_cells -quiet {u_desc_queue.later_credit* u_desc_queue.uncorrected*}]
if {[llength $registers]} {
    set leaf [get_nets -of_objects [get_pins [get_full_name [lindex $registers 0]]/CLK]]
    set values {}
    foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
        lappend values [get_property $pin arrival_max_rise]
    }
    set own {}
    foreach register $registers {
        lappend own [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
    }
    puts $channel [format "clock leaf %s: %d sinks, arrival %.1f to %.1f ps, the %d new registers %.1f to %.1f ps" \
        [get_full_name $leaf] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}
close $channel
puts "report: wrote $report"
