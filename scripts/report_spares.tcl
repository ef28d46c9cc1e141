# Spare cell report

source flow/common.tcl
source eco/spare_settings.tcl
set database $::env(FLOW_DIR)
set corner_name $::env(REPORT_CORNER)
set report $::env(SPARE_REPORT)

# Load the database at one corner
# With one corner loaded, a pin's late arrival is that corner's own.
read_kit_liberty $corner_name
read_db $database/final.odb
read_spef -corner $corner_name $database/final.spef
read_sdc constraints/oakham_encap_func.sdc
set_propagated_clock [all_clocks]
set spares [get_cells ${spare_prefix}*]
if {![llength $spares]} {
    error "check: no spare cells in $database/final.odb"
}

proc write_report {lines} {
    foreach line $lines {
        puts "report: $line"
    }
    set channel [open $::report w]
    puts $channel [join $lines \n]
    close $channel
    puts "report: wrote $::report"
}

# Compare each spare flop's clock arrival with the other sinks of its leaf
if {$corner_name eq "ss"} {
    set lines [list "spare flops at ss, late clock arrival in ps against the other sinks of the leaf" \
        [format "%-24s %-32s %8s %8s %8s %8s %8s" flop leaf arrival min mean max offset]]
    set worst 0.0
    foreach flop [get_cells ${spare_prefix}*_flop_*] {
        set pin [get_pins [get_full_name $flop]/CLK]
        set leaf [get_nets -of_objects $pin]
        set others {}
        foreach sink [get_pins -of_objects $leaf -filter "direction == input"] {
            if {![string match ${spare_prefix}* [get_full_name [get_cells -of_objects $sink]]]} {
                lappend others [get_property $sink arrival_max_rise]
            }
        }
        if {![llength $others]} {
            error "check: the leaf of [get_full_name $flop] has no other sink"
        }
        set arrival [get_property $pin arrival_max_rise]
        set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        lappend lines [format "%-24s %-32s %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $flop] [get_full_name $leaf] $arrival \
            [tcl::mathfunc::min {*}$others] $mean [tcl::mathfunc::max {*}$others] $offset]
    }
    lappend lines [format "largest offset from the leaf's mean: %.1f ps" $worst]
    write_report $lines
    exit
}

# Sum each kind's area and power
# Every spare input is tied, so only the flops' clock pins switch. The clock runs at the
# period of the SDC, and no activity file is read.
set corner [sta::find_corner $corner_name]
set kinds [dict create]
foreach cell $spares {
    set name [get_full_name $cell]
    if {![regexp "^${spare_prefix}g\\d+_(.+?)(_\\d+)?$" $name -> kind]} {
        error "check: cannot tell the kind of $name"
    }
    lassign [sta::instance_power $cell $corner] internal switching leakage total
    foreach {field value} [list count 1 internal $internal switching $switching leakage $leakage area [get_property [get_lib_cells -of_objects $cell] area]] {
        dict set kinds $kind $field [expr {[dict exists $kinds $kind $field] ? [dict get $kinds $kind $field] + $value : $value}]
    }
}

# Print a table in uW and um2
set lines [list "spare cells at $corner_name" [format "%-8s %6s %10s %12s %12s %12s" kind cells area_um2 internal_uW switching_uW leakage_uW]]
set sums {0 0 0 0 0}
dict for {kind fields} $kinds {
    set row [lmap field {count area internal switching leakage} {dict get $fields $field}]
    lappend lines [format "%-8s %6d %10.2f %12.3f %12.3f %12.4f" $kind [lindex $row 0] [lindex $row 1] \
        [expr {1e6 * [lindex $row 2]}] [expr {1e6 * [lindex $row 3]}] [expr {1e6 * [lindex $row 4]}]]
    set sums [lmap sum $sums value $row {expr {$sum + $value}}]
}
lappend lines [format "%-8s %6d %10.2f %12.3f %12.3f %12.4f" all [lindex $sums 0] [lindex $sums 1] \
    [expr {1e6 * [lindex $sums 2]}] [expr {1e6 * [lindex $sums 3]}] [expr {1e6 * [lindex $sums 4]}]]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "core %.1f um2, spare share %.3f%%, at a %s ps core period" $core_area [expr {100 * [lindex $sums 1] / $core_area}] $core_period]
write_report $lines
