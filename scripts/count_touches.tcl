# ECO touch count

source flow/common.tcl
source eco/settings.tcl
source eco/spare_settings.tcl

# Read a database and keep its standard cells
# Macros, taps, fillers and decaps are left out. Every other cell counts: logic, flops,
# clock tree and port buffers, hold buffers and tie cells.
proc read_cells {file} {
    if {[ord::db_has_tech]} {
        ord::clear
    }
    if {![file readable $file] || [catch {read_db $file} message]} {
        error "check: cannot read $file"
    }
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set master_name [$master getName]
        if {[physical_only $master_name]} continue
        dict set cells [$inst getName] [list $master_name [$inst getLocation] [$inst getOrient]]
    }
    puts "check: [dict size $cells] standard cells in $file"
    return $cells
}

proc physical_only {name} {
    global tap_master filler_masters
    foreach pattern [concat $tap_master $filler_masters] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Tell each library cell by its pins and output functions
proc cell_functions {} {
    set functions [dict create]
    foreach cell [get_lib_cells */*] {
        set pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_property $pin name]
            if {[get_property $pin direction] eq "output"} {
                lappend pins "$name=[get_property $pin function]"
            } else {
                lappend pins $name
            }
        }
        dict set functions [get_property $cell name] [lsort $pins]
    }
    return $functions
}

# Split a master name into its cell and flavour
proc master_parts {name} {
    if {[regexp {^(.+)_(SL|L|R)$} $name -> cell flavour]} {
        return [list $cell $flavour]
    }
    return [list $name {}]
}

# Sort the differences of two databases by kind
proc compare_cells {before after} {
    set kinds [dict create resized {} vt_swapped {} other_function {} moved {} added {} removed {}]
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            dict lappend kinds added $name
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient
        lassign $record master location orient
        if {$master ne $old_master} {
            if {![dict exists $::functions $master] || ![dict exists $::functions $old_master]
                    || [dict get $::functions $master] ne [dict get $::functions $old_master]} {
                dict lappend kinds other_function $name
            } else {
                lassign [master_parts $old_master] old_cell old_flavour
                lassign [master_parts $master] cell flavour
                if {$cell ne $old_cell} {
                    dict lappend kinds resized $name
                }
                if {$flavour ne $old_flavour} {
                    dict lappend kinds vt_swapped $name
                }
            }
        }
        if {$location ne $old_location || $orient ne $old_orient} {
            dict lappend kinds moved $name
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            dict lappend kinds removed $name
        }
    }
    return $kinds
}

# Read A0 and each round in turn
read_kit_liberty
set functions [cell_functions]
set base_file $::env(COUNT_BASE)
set round_files $::env(COUNT_ROUNDS)
set base [read_cells $base_file]
set spare_count [llength [lsearch -all [dict keys $base] ${spare_prefix}*]]
set base_count [expr {[dict size $base] - $spare_count}]
if {$base_count <= 0} {
    error "check: $base_file has no standard cells"
}

set total [dict create resized {} vt_swapped {} other_function {} moved {} added {} removed {}]
set previous $base
foreach file $round_files {
    set cells [read_cells $file]
    set round [compare_cells $previous $cells]
    dict for {kind names} $round {
        dict set total $kind [lsort -unique [concat [dict get $total $kind] $names]]
    }
    set previous $cells
}

# Print the table
set lines {}
lappend lines "touches of [lindex $round_files end] against the A0 database $base_file"
lappend lines [format "%-16s %8s %8s" kind round "all rounds"]
foreach kind {resized vt_swapped other_function moved added removed} {
    lappend lines [format "%-16s %8d %8d" $kind [llength [dict get $round $kind]] [llength [dict get $total $kind]]]
}
# Count the spare cells apart
# The spares are held for later metal-only changes, so a round that touches one fails.
proc spare_split {names} {
    set spares [lsearch -all -inline $names ${::spare_prefix}*]
    return [list [expr {[llength $names] - [llength $spares]}] $spares]
}
lassign [spare_split [lsort -unique [concat {*}[dict values $round]]]] round_count round_spares
lassign [spare_split [lsort -unique [concat {*}[dict values $total]]]] total_count total_spares
lappend lines [format "%-16s %8d %8d" "distinct cells" $round_count $total_count]
lappend lines [format "%-16s %7.2f%% %7.2f%%" share [expr {100.0 * $round_count / $base_count}] [expr {100.0 * $total_count / $base_count}]]
lappend lines [format "%-16s %8d %8d" "spare cells" [llength $round_spares] [llength $total_spares]]
lappend lines "base: $base_count standard cells of A0 (logic, flops, clock tree, port and hold buffers, tie cells; macros, taps, fillers, decaps and the $spare_count spare cells left out)"
lappend lines "resized: another cell of the same function; a cell both resized and swapped counts in each kind and once among the distinct cells"
foreach line $lines {
    puts "check: $line"
}

# Judge the budget over every round
set share [expr {double($total_count) / $base_count}]
if {[llength $total_spares]} {
    error "check: [llength $total_spares] spare cells touched: [lrange $total_spares 0 9]"
}
if {[llength [dict get $total other_function]]} {
    puts "check: cells with another function: [lrange [dict get $total other_function] 0 9]"
}
if {$share > $touch_budget} {
    error [format "check: %d cells touched, %.2f%% of %d, over the budget of %.0f%%" $total_count [expr {100 * $share}] $base_count [expr {100 * $touch_budget}]]
}
puts [format "check: %d cells touched, %.2f%% of %d, within the budget of %.0f%%" $total_count [expr {100 * $share}] $base_count [expr {100 * $touch_budget}]]
if {[info exists ::env(COUNT_REPORT)]} {
    set channel [open $::env(COUNT_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
    puts "check: wrote $::env(COUNT_REPORT)"
}
