# Functional ECO count

source flow/settings.tcl

proc physical_only {name} {
    global tap_master filler_masters
    foreach pattern [concat $tap_master $filler_masters] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Read a database and record its cells, pins and wires
# Fillers, decaps and taps are left out, because the ECO takes the fillers out and
# puts them back. Macros count as cells.
proc read_design {file} {
    if {[ord::db_has_tech]} {
        ord::clear
    }
    if {![file readable $file] || [catch {read_db $file} message]} {
        error "check: cannot read $file"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "check: cannot read $file, it holds no block"
    }
    puts "check: reading $file"

    set cells [dict create]
    set pins [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only [$master getName]]} continue
        set name [$inst getName]
        dict set cells $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            dict set pins $name/[[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }

    # Sign each routed wire by its length, vias and a CRC of its encoding
    # Pin and port entries hold database ids, which can shift when cells are added, so
    # only their opcode enters the CRC.
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set text {}
        set vias 0
        set count [$wire length]
        for {set index 0} {$index < $count} {incr index} {
            set opcode [$wire getOpcode $index]
            set kind [expr {$opcode & 0x1f}]
            if {$kind == 7 || $kind == 8} {
                incr vias
            }
            if {$kind == 9 || $kind == 10} {
                append text " $opcode"
            } else {
                append text " $opcode:[$wire getData $index]"
            }
        }
        dict set wires [$net getName] [list [$wire getLength] $vias [zlib crc32 $text]]
    }
    puts "check: [dict size $cells] cells, [dict size $pins] pins, [dict size $wires] routed nets"
    return [list $cells $pins $wires]
}

# Read the expected counts of the ECO stage
# Each count stands on a line of its own, and the names that it covers, where the stage
# lists them, on indented lines below it. Cells removed and cells with another master
# are expected to be none where the file gives no count of them.
set expected_file $::env(COUNT_EXPECTED)
if {![file readable $expected_file]} {
    error "check: cannot read $expected_file"
}
set channel [open $expected_file]
set expected_text [read $channel]
close $channel
set expected [dict create "cells removed" {0 {}} "cells with another master" {0 {}}]
set kind ""
foreach line [split $expected_text \n] {
    if {[regexp {^(\S[^:]*): *([0-9]+)\s*$} $line -> kind count]} {
        dict set expected $kind [list $count {}]
    } elseif {$kind ne "" && [regexp {^ +(\S+)\s*$} $line -> name]} {
        lassign [dict get $expected $kind] count names
        dict set expected $kind [list $count [lappend names $name]]
    }
}
if {![dict exists $expected "cells added"] || ![dict exists $expected "pins reconnected"]} {
    error "check: $expected_file gives no counts of added cells and reconnected pins"
}
lassign [dict get $expected "cells added"] expected_added
lassign [dict get $expected "pins reconnected"] expected_pins listed_pins
lassign [dict get $expected "cells removed"] expected_removed listed_removed
lassign [dict get $expected "cells with another master"] expected_resized listed_resized
set listed_pins [lsort $listed_pins]

# Read the base, then the edited database
set base_file $::env(COUNT_BASE)
set edited_file $::env(COUNT_EDITED)
lassign [read_design $base_file] base_cells base_pins base_wires
lassign [read_design $edited_file] cells pins wires

# Compare the cells
set added {}
set removed {}
set resized {}
set resized_names {}
set moved {}
dict for {name record} $cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_cells $name] old_master old_location old_orient
    lassign $record master location orient
    if {$master ne $old_master} {
        lappend resized "$name $old_master $master"
        lappend resized_names $name
    }
    if {$location ne $old_location || $orient ne $old_orient} {
        lappend moved "$name ($old_location $old_orient) to ($location $orient)"
    }
}
dict for {name record} $base_cells {
    if {![dict exists $cells $name]} {
        lappend removed $name
    }
}

# Compare the pins of the base cells
set reconnected {}
dict for {pin net} $base_pins {
    if {[dict exists $pins $pin] && [dict get $pins $pin] ne $net} {
        lappend reconnected $pin
    }
}
set reconnected [lsort $reconnected]

# Find added cells whose output drives nothing
set block [ord::get_db_block]
set idle {}
foreach name $added {
    foreach term [[$block findInst $name] getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend idle $name
        }
    }
}

# Collect the nets that the edit connects
set edited_nets [dict create]
foreach name $added {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set edited_nets [$net getName] 1
        }
    }
}
foreach pin $reconnected {
    dict set edited_nets [dict get $base_pins $pin] 1
    dict set edited_nets [dict get $pins $pin] 1
}

# Compare the wires
set nets_added 0
set nets_rerouted 0
set nets_beside 0
set beside_names {}
set clock_nets_rerouted 0
set nets_removed 0
set length_before 0
set length_after 0
dict for {name signature} $wires {
    if {![dict exists $base_wires $name]} {
        incr nets_added
        incr length_after [lindex $signature 0]
        continue
    }
    set old_signature [dict get $base_wires $name]
    if {$signature ne $old_signature} {
        incr nets_rerouted
        if {![dict exists $edited_nets $name]} {
            incr nets_beside
            lappend beside_names $name
        }
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            incr clock_nets_rerouted
        }
        incr length_before [lindex $old_signature 0]
        incr length_after [lindex $signature 0]
    }
}
dict for {name signature} $base_wires {
    if {![dict exists $wires $name]} {
        incr nets_removed
        incr length_before [lindex $signature 0]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Print the table
set lines {}
lappend lines "ECO count of $edited_file against $base_file"
lappend lines [format "%-30s %8s %8s" kind count expected]
lappend lines [format "%-30s %8d %8d" "cells added" [llength $added] $expected_added]
lappend lines [format "%-30s %8d %8d" "cells removed" [llength $removed] $expected_removed]
lappend lines [format "%-30s %8d %8d" "cells with another master" [llength $resized] $expected_resized]
lappend lines [format "%-30s %8d %8d" "cells moved" [llength $moved] 0]
lappend lines [format "%-30s %8d %8d" "pins reconnected" [llength $reconnected] $expected_pins]
lappend lines [format "%-30s %8d %8s" "nets added and routed" $nets_added -]
lappend lines [format "%-30s %8d %8s" "nets rerouted" $nets_rerouted -]
lappend lines [format "%-30s %8d %8s" "nets rerouted beside the edit" $nets_beside -]
lappend lines [format "%-30s %8d %8s" "clock nets rerouted" $clock_nets_rerouted -]
lappend lines [format "%-30s %8d %8s" "routed nets removed" $nets_removed -]
lappend lines [format "wire of the changed nets: %.1f um before, %.1f um after" \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
lappend lines [format "%-30s %8d %8s" "added cells driving nothing" [llength $idle] -]
lappend lines "cells: fillers, decaps and taps left out, macros included"
foreach name $idle {
    lappend lines "drives nothing $name"
}
foreach name $removed {
    lappend lines "removed $name"
}
foreach record $resized {
    lappend lines "another master $record"
}
foreach pin $reconnected {
    lappend lines "reconnected $pin"
}
foreach name [lsort $beside_names] {
    lappend lines "rerouted beside the edit $name"
}
foreach line $lines {
    puts "check: $line"
}

# Judge the edit
set failures {}
if {[llength $removed] != $expected_removed} {
    lappend failures "[llength $removed] cells removed against $expected_removed listed in $expected_file: [lrange $removed 0 4]"
}
if {[llength $listed_removed] && [lsort $listed_removed] ne [lsort $removed]} {
    lappend failures "removed cells differ from the list of $expected_file"
}
if {[llength $moved]} {
    lappend failures "[llength $moved] base cells moved: [lrange $moved 0 4]"
}
if {[llength $resized] != $expected_resized} {
    lappend failures "[llength $resized] cells with another master against $expected_resized listed in $expected_file: [lrange $resized 0 4]"
}
if {[llength $listed_resized] && [lsort $listed_resized] ne [lsort $resized_names]} {
    lappend failures "cells with another master differ from the list of $expected_file"
}
if {[llength $added] != $expected_added} {
    lappend failures "[llength $added] cells added against $expected_added listed in $expected_file"
}
if {[llength $reconnected] != $expected_pins} {
    lappend failures "[llength $reconnected] pins reconnected against $expected_pins listed in $expected_file"
}
set unlisted {}
foreach pin $reconnected {
    if {$pin ni $listed_pins} {
        lappend unlisted $pin
    }
}
set unchanged {}
foreach pin $listed_pins {
    if {$pin ni $reconnected} {
        lappend unchanged $pin
    }
}
if {[llength $unlisted] || [llength $unchanged]} {
    lappend failures "reconnected pins differ from the list of $expected_file: not listed {$unlisted}, listed but unchanged {$unchanged}"
}
foreach failure $failures {
    puts "check: $failure"
}
if {[llength $failures]} {
    error "check: the ECO count fails on [llength $failures] counts"
}
puts "check: the ECO count matches $expected_file and moves no base cell"

# Write the report
if {[info exists ::env(COUNT_REPORT)]} {
    set channel [open $::env(COUNT_REPORT) w]
    puts $channel [join $lines \n]
    close $channel
    puts "check: wrote $::env(COUNT_REPORT)"
}
