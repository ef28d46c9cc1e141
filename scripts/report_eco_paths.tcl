# Paths of the metal-only change

source flow/common.tcl
source eco/spare_settings.tcl
set ::clock_tree_built 1
set database $::env(PATHS_DIR)
set report $::env(PATHS_REPORT)
set used_file $::env(PATHS_SPARES)

# Read the used list
# Each row gives a spare and its pins as pin=net pairs, the nets of the changed database.
if {![file readable $used_file]} {
    error "check: cannot read the used list $used_file"
}
set channel [open $used_file]
set used_text [read $channel]
close $channel
set columns {}
set spares [dict create]
set number 0
foreach line [split $used_text \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {![llength $columns]} {
        set columns $fields
        set instance_column [lsearch -exact $columns instance]
        set connections_column [lsearch -exact $columns connections]
        if {$instance_column < 0 || $connections_column < 0} {
            error "check: line $number of $used_file is a header without instance and connections columns"
        }
        continue
    }
    set name [string trim [lindex $fields $instance_column]]
    if {[llength $fields] != [llength $columns] || $name eq "" || [dict exists $spares $name]} {
        error "check: cannot parse line $number of $used_file: $line"
    }
    set pins [dict create]
    foreach pair [lindex $fields $connections_column] {
        if {![regexp {^([^=]+)=(\S+)$} $pair -> pin net]} {
            error "check: cannot parse the connection $pair on line $number of $used_file"
        }
        dict set pins $pin $net
    }
    if {![dict size $pins]} {
        error "check: line $number of $used_file gives no connections for $name"
    }
    dict set spares $name $pins
}
if {![llength $columns]} {
    error "check: $used_file has no header line"
}
puts "report: [dict size $spares] used spares in $used_file"

# Find the other side of the change
# The change writes its used list beside its own database, so a run on any other folder
# is the side before it, and a run on the changed folder compares with PATHS_BASE.
set changed_dir [file dirname $used_file]
if {[file normalize $database] ne [file normalize $changed_dir]} {
    set side before
    set other_dir $changed_dir
} else {
    set side after
    if {![info exists ::env(PATHS_BASE)] || ![file readable $::env(PATHS_BASE)/final.odb]} {
        error "check: the side after the change needs PATHS_BASE, the folder of its start database"
    }
    set other_dir $::env(PATHS_BASE)
}
puts "report: $database is the side $side the change, compared with $other_dir"

# Record the wire length of each net, or none where the net is missing
proc wire_lengths {names} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict set lengths $name none
            continue
        }
        set wire [$net getWire]
        dict set lengths $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    }
    return $lengths
}

# Record the pins that each spare output drives in the changed database
proc output_loads {spares file} {
    set block [ord::get_db_block]
    set loads [dict create]
    dict for {name pins} $spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "check: the used list names $name, which is not in $file"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isOutputSignal] || $net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} {
                    dict lappend loads $name/[[$term getMTerm] getName] [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
        }
    }
    return $loads
}

# Read the other database for its wires, and for the loads when it is the changed one
set nets [lsort -unique [concat {*}[lmap pins [dict values $spares] {dict values $pins}]]]
if {![file readable $other_dir/final.odb] || [catch {read_db $other_dir/final.odb}]} {
    error "check: cannot read $other_dir/final.odb"
}
set other_lengths [wire_lengths $nets]
if {$side eq "before"} {
    set loads [output_loads $spares $other_dir/final.odb]
}
ord::clear

# Load this database with its extraction at both corners
read_kit_liberty $flow_corners
read_db $database/final.odb
read_constraints 0
foreach corner $flow_corners {
    read_spef -corner $corner $database/final.spef
}
set block [ord::get_db_block]
dict for {name pins} $spares {
    if {[$block findInst $name] eq "NULL"} {
        error "check: the used list names $name, which is not in $database/final.odb"
    }
}
set lengths [wire_lengths $nets]
if {$side eq "after"} {
    set loads [output_loads $spares $database/final.odb]
    set before_lengths $other_lengths
    set after_lengths $lengths
} else {
    set before_lengths $lengths
    set after_lengths $other_lengths
}

# Gather the credit and ready ends
set ends {}
foreach pattern {u_desc_queue.credit* u_desc_queue.later_credit* u_desc_queue.uncorrected* u_ingress.ready_q*} {
    foreach cell [get_cells -quiet $pattern] {
        lappend ends [get_pins [get_full_name $cell]/D]
    }
}
if {![llength $ends]} {
    error "check: no credit or ready register in $database"
}
puts "report: $database, [llength $ends] ends, [dict size $spares] used spares"

# Find what each spare pin joins and what its paths run through
# Before the change a spare input still sits on its tie, so its paths are taken through
# the net of the list, and the new output net through the pins that it drives after.
set rows {}
dict for {name pins} $spares {
    set inst [$block findInst $name]
    dict for {pin net_name} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "check: $name has no pin $pin"
        }
        set net [$term getNet]
        set here [expr {$net eq "NULL" ? "open" : [$net getName]}]
        if {$side eq "after" && $here ne $net_name} {
            error "check: $name/$pin is on $here in $database, the used list gives $net_name"
        }
        set direction [expr {[$term isOutputSignal] ? "output" : "input"}]
        if {[$block findNet $net_name] ne "NULL"} {
            set through [list net $net_name]
        } elseif {[dict exists $loads $name/$pin]} {
            set through [list pins [dict get $loads $name/$pin]]
        } else {
            error "check: $net_name of $name/$pin is not in $database and drives nothing in $other_dir"
        }
        lappend rows [list $name $pin $direction $here $net_name $through]
    }
}

proc through_objects {through} {
    lassign $through kind names
    if {$kind eq "net"} {
        return [get_nets $names]
    }
    return [get_pins $names]
}

proc worst_path {through delay scene} {
    return [lindex [find_timing_paths -through [through_objects $through] -path_delay $delay -scene $scene] 0]
}

proc slack_text {path} {
    if {$path eq ""} {
        return "   none"
    }
    return [format "%7.1f" [get_property $path slack]]
}

# Find the spare pins on a path and the delays between them
# The detour runs from the driver before the spare input to the load after its output.
proc spare_delays {path name} {
    set points [get_property $path points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    set arrivals [lmap point $points {get_property $point arrival}]
    set input [lsearch -glob $pins $name/*]
    set output [expr {$input + 1}]
    if {$input < 1 || $output + 1 >= [llength $pins] || ![string match $name/* [lindex $pins $output]]} {
        error "check: the worst path through $name does not pass its input and output"
    }
    set driver [expr {$input - 1}]
    set load [expr {$output + 1}]
    set own [expr {[lindex $arrivals $output] - [lindex $arrivals $input]}]
    set detour [expr {[lindex $arrivals $load] - [lindex $arrivals $driver]}]
    return [list [lindex $pins $input] [lindex $pins $output] $own [lindex $pins $driver] [lindex $pins $load] $detour]
}

set channel [open $report w]
puts $channel "Paths of the metal-only change in $database, the side $side it"
puts $channel "Slacks at the router's extraction (final.spef), setup at SS and hold at FF, in ps."
puts $channel ""

# Write the pins of each spare and the wire of their nets
puts $channel [format "%-20s %-4s %-7s %-18s %-18s %s" spare pin kind "net here" "net after" "paths through"]
foreach row $rows {
    lassign $row name pin direction here net_name through
    puts $channel [format "%-20s %-4s %-7s %-18s %-18s %s" $name $pin $direction $here $net_name [lindex $through 1]]
}
puts $channel ""
puts $channel [format "%-18s %10s %10s %10s" net "before um" "after um" "added um"]
set wire_before 0.0
set wire_after 0.0
foreach net $nets {
    set before [dict get $before_lengths $net]
    set after [dict get $after_lengths $net]
    if {$after eq "none"} {
        error "check: $net of the used list is not in the changed database"
    }
    set before_value [expr {$before eq "none" ? 0.0 : $before}]
    set wire_before [expr {$wire_before + $before_value}]
    set wire_after [expr {$wire_after + $after}]
    puts $channel [format "%-18s %10s %10.1f %10.1f" $net \
        [expr {$before eq "none" ? "none" : [format %.1f $before]}] $after [expr {$after - $before_value}]]
}
puts $channel [format "%-18s %10.1f %10.1f %10.1f" total $wire_before $wire_after [expr {$wire_after - $wire_before}]]
puts "report: [llength $nets] nets of the used spares, [format %.1f $wire_before] um of wire before, [format %.1f $wire_after] um after"

set spare_figures [dict create]
foreach period $report_periods {
    set core_period $period
    read_sdc constraints/oakham_encap_func.sdc
    set_propagated_clock [all_clocks]
    puts "report: timing at $period ps"

    # Worst setup at SS and hold at FF of each end
    puts $channel "\n== $period ps, $database"
    foreach end $ends {
        set setup [get_property [lindex [find_timing_paths -to $end -path_delay max -scene ss] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scene ff] 0] slack]
        puts $channel [format "%-45s setup %7.1f ps  hold %6.1f ps" [get_full_name $end] $setup $hold]
    }

    # Worst paths through each spare pin
    puts $channel ""
    foreach row $rows {
        lassign $row name pin direction here net_name through
        puts $channel [format "%-20s %-4s through %-24s setup %s ps  hold %s ps" $name $pin [lindex $through 1] \
            [slack_text [worst_path $through max ss]] [slack_text [worst_path $through min ff]]]
    }

    # Worst paths through all the nets of the spares
    set objects {}
    foreach row $rows {
        lappend objects {*}[through_objects [lindex $row end]]
    }
    set setup [lindex [find_timing_paths -through $objects -path_delay max -scene ss] 0]
    set hold [lindex [find_timing_paths -through $objects -path_delay min -scene ff] 0]
    puts $channel [format "through the nets of the used spares: setup %s ps at SS, hold %s ps at FF" \
        [string trim [slack_text $setup]] [string trim [slack_text $hold]]]

    # Delay of each connected spare on its own worst paths
    if {$side eq "after"} {
        dict for {name pins} $spares {
            set inputs [lmap pin [get_pins $name/*] {
                if {[get_property $pin direction] ne "input"} continue
                set pin
            }]
            foreach {delay scene} {max ss min ff} {
                set path [lindex [find_timing_paths -through $inputs -path_delay $delay -scene $scene] 0]
                if {$path eq ""} {
                    error "check: no path through the inputs of $name at [string toupper $scene]"
                }
                lassign [spare_delays $path $name] input output own driver load detour
                puts $channel [format "%s at %s: slack %.1f ps, %s to %s %.1f ps, %s to %s %.1f ps" $name \
                    [string toupper $scene] [get_property $path slack] $input $output $own $driver $load $detour]
                if {![dict exists $spare_figures $name $scene]} {
                    dict set spare_figures $name $scene [list $own $detour $driver $load]
                }
            }
        }
    }
    with_output_to_variable text {
        report_checks -through $objects -path_delay max -scene ss -digits 1
        report_checks -through $objects -path_delay min -scene ff -digits 1
    }
    puts $channel $text
}

# Compare the detour with the estimate for the farthest spare
# A spare at the largest distance of the spread doubles that distance in wire, which the
# estimate puts at 35 ps at SS together with the spare's own delay.
set estimate 35.0
puts $channel "== detour"
if {$side eq "after"} {
    dict for {name figures} $spare_figures {
        lassign [dict get $figures ss] own detour driver load
        set before 0.0
        set after 0.0
        foreach net [lsort -unique [dict values [dict get $spares $name]]] {
            set value [dict get $before_lengths $net]
            set before [expr {$before + ($value eq "none" ? 0.0 : $value)}]
            set after [expr {$after + [dict get $after_lengths $net]}]
        }
        puts $channel [format "%s: %.1f um of wire added on its nets (%.1f um before, %.1f um after), %.1f ps of its own and %.1f ps from %s to %s at SS, against the estimate of %.0f ps for a spare %.0f um away (%.0f um of wire)" \
            $name [expr {$after - $before}] $before $after $own $detour $driver $load \
            $estimate $spare_max_distance [expr {2 * $spare_max_distance}]]
    }
} else {
    puts $channel [format "%.1f um of wire added on the nets of the used spares (%.1f um before, %.1f um after). The spares are not connected here, so their delays are in the report of %s." \
        [expr {$wire_after - $wire_before}] $wire_before $wire_after $other_dir]
}
close $channel
puts "report: wrote $report"
