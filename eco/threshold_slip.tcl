# Metal-only change on release 1.5's A0

source eco/common.tcl
source eco/spare_settings.tcl
eco_load
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set before [eco_timing before]

proc slip_register_output {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "check: [llength $found] registers match $pattern, not one"
    }
    return [[[lindex $found 0] findITerm QN] getNet]
}

proc slip_is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Follow buffers and inverters back to the net that they repeat
proc slip_chain_source {net} {
    set inversions 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![slip_is_repeater [$driver getInst]]} break
        set inst [$driver getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $inversions]
}

proc slip_input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc slip_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the buffer of claim_over that feeds the ready of first beats
# The buffer is the claim term of the ready's first-beat gate, so a first beat is refused
# while its output is low.
set claim_net [slip_register_output {u_ingress.claim_over*}]
set claim_buffers {}
foreach term [$claim_net getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend claim_buffers $term
    }
}
if {[llength $claim_buffers] != 1} {
    error "check: [llength $claim_buffers] buffers on [$claim_net getName], not one"
}
set claim_input [lindex $claim_buffers 0]
set claim_buffer [$claim_input getInst]
puts "stage: claim term [$claim_buffer getName] on [$claim_net getName]"

# Find the charge pending, a first beat in the beat register, in its low form
# That is the OR2 of the QN nets of in_valid and in_first.
set valid_net [slip_register_output {u_ingress.in_valid*}]
set first_net [slip_register_output {u_ingress.in_first*}]
set pending_gates {}
foreach inst [$block getInsts] {
    if {![string match OR2x* [[$inst getMaster] getName]]} continue
    set sources {}
    foreach net [slip_input_nets $inst] {
        lassign [slip_chain_source $net] source inversions
        if {$inversions == 0} {
            lappend sources [$source getName]
        }
    }
    if {[lsort $sources] eq [lsort [list [$valid_net getName] [$first_net getName]]]} {
        lappend pending_gates $inst
    }
}
if {![llength $pending_gates]} {
    error "check: no OR2 gate of in_valid and in_first"
}

# Take the copy nearest the claim term, since the copies are equal
lassign [slip_place $claim_buffer] claim_x claim_y
set pending_gate ""
foreach inst $pending_gates {
    lassign [slip_place $inst] x y
    set distance [expr {abs($x - $claim_x) + abs($y - $claim_y)}]
    puts [format "stage: charge pending copy %-14s %.1f um from the claim term" [$inst getName] [expr {double($distance) / $dbu}]]
    if {$pending_gate eq "" || $distance < $nearest} {
        set pending_gate $inst
        set nearest $distance
    }
}
set pending_net [[$pending_gate findITerm Y] getNet]
puts "stage: charge pending, low form, [$pending_net getName] from [$pending_gate getName]"

# Find the slip gate and its inverted copies
# The slip is the AND2 of the low stall and the readout's wait or the source pause. Its
# inverted copies are the nets of its repeater tree under an odd number of inverters.
set stall_net [slip_register_output {u_egress.stall*}]
set pause_net [slip_register_output {u_ingress.source_pause*}]
set slip_gates {}
foreach inst [$block getInsts] {
    if {![string match AND2x* [[$inst getMaster] getName]]} continue
    set inputs [slip_input_nets $inst]
    if {[llength $inputs] != 2} continue
    foreach {stall_side other} [list {*}$inputs [lindex $inputs 1] [lindex $inputs 0]] {
        if {[lindex [slip_chain_source $stall_side] 0] ne $stall_net} continue
        set driver [$other getFirstOutput]
        if {$driver eq "NULL"} continue
        foreach net [slip_input_nets [$driver getInst]] {
            if {[lindex [slip_chain_source $net] 0] eq $pause_net} {
                lappend slip_gates $inst
                break
            }
        }
    }
}
set slip_gates [lsort -unique $slip_gates]
if {[llength $slip_gates] != 1} {
    error "check: [llength $slip_gates] slip gates of stall and source_pause, not one"
}
set slip_gate [lindex $slip_gates 0]
set copies {}
set queue [list [list [[$slip_gate findITerm Y] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![slip_is_repeater $inst]} continue
        set count [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
        set output [[$inst findITerm Y] getNet]
        lappend queue [list $output $count]
        if {$count % 2} {
            lappend copies [list $output [get_property [get_pins [$inst getName]/Y] slack_max]]
        }
    }
}
if {![llength $copies]} {
    error "check: the slip gate [$slip_gate getName] has no inverted copy"
}

# Take the inverted copy with the most setup slack, since the spare adds a load to it
set copies [lsort -real -decreasing -index 1 $copies]
foreach copy $copies {
    puts [format "stage: slip low copy %-14s slack %6.1f ps at %d ps" [[lindex $copy 0] getName] [lindex $copy 1] $core_period]
}
set slip_net [lindex $copies 0 0]
puts "stage: slip gate [$slip_gate getName], low copy [$slip_net getName]"

# Choose the nearest unused OA21 to the logic that the change joins
# A spare is unused while every input sits on its group's tie net and its output is open.
set joined [list [[$claim_net getFirstOutput] getInst] $claim_buffer $pending_gate \
    [[$slip_net getFirstOutput] getInst]]
set sum_x 0
set sum_y 0
foreach inst $joined {
    lassign [slip_place $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $joined]}]
set centre_y [expr {$sum_y / [llength $joined]}]
set spare ""
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}g*_oa21_* [$inst getName]]} continue
    set unused 1
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL"} {
                set unused 0
            }
        } elseif {[$term isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_master} {
                set unused 0
            }
        }
    }
    if {!$unused} continue
    lassign [slip_place $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$spare eq "" || $distance < $best} {
        set spare $inst
        set best $distance
    }
}
if {$spare eq ""} {
    error "check: no unused spare OA21"
}
puts [format "stage: spare %s, %.1f um from the centre (%.1f, %.1f) of the joined cells" [$spare getName] \
    [expr {double($best) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Connect the spare
# The OA21 gives (slip low copy | charge pending low) & claim low, which replaces the claim
# term, so a first beat is refused after a held cycle that follows an admission.
eco_snapshot
global_route -start_incremental
set changed [list $claim_net $pending_net $slip_net]
set reconnected {}
foreach {pin net} [list A1 $slip_net A2 $pending_net B $claim_net] {
    set term [$spare findITerm $pin]
    set tie [$term getNet]
    if {$tie ni $changed} {
        lappend changed $tie
    }
    $term disconnect
    $term connect $net
    lappend reconnected [$spare getName]/$pin
    puts "stage: [$spare getName]/$pin from [$tie getName] to [$net getName]"
}
set open_net [odb::dbNet_create $block slip_first_open]
[$spare findITerm Y] connect $open_net
lappend reconnected [$spare getName]/Y
$claim_input disconnect
$claim_input connect $open_net
lappend reconnected [$claim_buffer getName]/A
puts "stage: [$spare getName]/Y and [$claim_buffer getName]/A on the new net [$open_net getName]"

# Route the changed nets with every other wire held
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route: wires of [llength $changed] changed nets taken out, [$open_net getName] to route"
global_route -end_incremental
set eco_spaced_slack ""
eco_detailed_route $eco_dir/drc.rpt 1
# Write the counts, the chains and the list of used spares
set channel [open $eco_dir/counts.txt w]
puts $channel "cells added: 0"
puts $channel "cells removed: 0"
puts $channel "cells with another master: 0"
puts $channel "pins reconnected: [llength $reconnected]"
foreach pin [lsort $reconnected] {
    puts $channel "  $pin"
}
close $channel
file copy -force $::env(ECO_FROM)/scan_chains.txt $eco_dir/scan_chains.txt

set channel [open $eco_dir/used_spares.csv w]
puts $channel "# Spare cells used by the metal-only change, written by eco/threshold_slip.tcl (generated)"
puts $channel "instance,kind,master,x_um,y_um,connections"
lassign [$spare getLocation] x y
set connections {}
foreach term [$spare getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$term getMTerm] getName]=[$net getName]
    }
}
puts $channel [format "%s,oa21,%s,%.3f,%.3f,%s" [$spare getName] [[$spare getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $connections " "]]
close $channel

# Write the database without touching the rows
eco_save $before 0
puts "stage: wrote $eco_dir/used_spares.csv"
