# Gate-level edit procedures

set ::claim_cells {}
set ::claim_reconnected {}
set ::claim_index 0
set ::claim_true_nets [dict create]

proc claim_master {name} {
    if {![string match *_ASAP7_* $name]} {
        set name ${name}_ASAP7_75t_L
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc claim_new_net {} {
    set name "claim_net_[incr ::claim_index]"
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Add a cell on the given input nets and return the net on its output
proc claim_gate {master args} {
    set block [ord::get_db_block]
    set master [claim_master $master]
    set inst [odb::dbInst_create $block $master "claim_cell_[incr ::claim_index]"]
    foreach {pin net} $args {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "eco: [$master getName] has no pin $pin"
        }
        $term connect $net
    }
    set output [claim_output_term $inst]
    set net [claim_new_net]
    $output connect $net
    lappend ::claim_cells $inst
    return $net
}

proc claim_output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "eco: [$inst getName] has no output"
}

# Registers keep the names that synthesis gave them
proc claim_register {name} {
    set inst [[ord::get_db_block] findInst "$name\$_DFFE_PP_"]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst "$name\$_DFF_P_"]
    }
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}

proc claim_qn {name} {
    return [[[claim_register $name] findITerm QN] getNet]
}

# A register's true value, by one inverter shared by every new load
proc claim_true {name} {
    if {![dict exists $::claim_true_nets $name]} {
        dict set ::claim_true_nets $name [claim_gate INVx1 A [claim_qn $name]]
    }
    return [dict get $::claim_true_nets $name]
}

proc claim_driver_of {name pin} {
    set net [[[claim_register $name] findITerm $pin] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "eco: nothing drives $name/$pin"
}

proc claim_pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# An input port's signal after its input buffer
proc claim_port_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach term [$net getITerms] {
        lappend loads $term
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[claim_output_term $inst] getNet]
        }
    }
    return $net
}

# An output port's signal before its output buffer
proc claim_output_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm A] getNet]
            }
        }
    }
    return $net
}

# The credit registers' shared enable of their next value
# Most credit bits have an AO32 at D, the next value and this enable (A1 to A3) against the
# held value and the stall (B1, B2). The enable is the net that such bits share on A2 and A3.
proc claim_enable_mux {bit} {
    set mux [claim_driver_of "u_desc_queue.credit\[$bit\]" D]
    if {![string match AO32* [[$mux getMaster] getName]]} {
        return ""
    }
    if {[claim_pin_net $mux A2] ne [claim_pin_net $mux A3]} {
        return ""
    }
    return $mux
}

proc claim_credit_enable {} {
    set votes [dict create]
    for {set bit 0} {$bit < 13} {incr bit} {
        set mux [claim_enable_mux $bit]
        if {$mux eq ""} continue
        dict incr votes [[claim_pin_net $mux A2] getName]
    }
    if {[dict size $votes] != 1} {
        error "eco: the credit bits show [dict size $votes] enables: $votes"
    }
    set name [lindex [dict keys $votes] 0]
    puts "eco: credit enable $name on [dict get $votes $name] bits"
    return [[ord::get_db_block] findNet $name]
}

proc claim_reconnect {inst pin net} {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect $net
    lappend ::claim_reconnected "[$inst getName]/$pin"
}

# Put a new two-input cell between a register's D pin and its driver
proc claim_insert_after {name pin master other_pin other_net} {
    set term [[claim_register $name] findITerm $pin]
    set old [$term getNet]
    set new [claim_gate $master A $old $other_pin $other_net]
    $term disconnect
    $term connect $new
    lappend ::claim_reconnected "[[claim_register $name] getName]/$pin"
}

# Place each new cell at the mean of the cells that it connects
# New cells that join only new cells settle over a few passes.
proc claim_place {} {
    set places [dict create]
    foreach inst $::claim_cells {
        dict set places $inst {}
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $::claim_cells {
            set xs {}
            set ys {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $places $peer]} {
                        set place [dict get $places $peer]
                        if {$place eq {}} continue
                        lassign $place x y
                    } else {
                        lassign [$peer getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set places $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            }
        }
    }
    foreach inst $::claim_cells {
        set place [dict get $places $inst]
        if {$place eq {}} {
            error "eco: no place found for [$inst getName]"
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

proc claim_write_counts {file} {
    set channel [open $file w]
    puts $channel "cells added: [llength $::claim_cells]"
    puts $channel "pins reconnected: [llength $::claim_reconnected]"
    foreach pin $::claim_reconnected {
        puts $channel "  $pin"
    }
    close $channel
}

# The hold term of the credit registers' D mux (B2), the stall outside reset
proc claim_credit_hold {} {
    for {set bit 0} {$bit < 13} {incr bit} {
        set mux [claim_enable_mux $bit]
        if {$mux ne ""} {
            return [claim_pin_net $mux B2]
        }
    }
    error "eco: no credit bit shows the enable mux"
}

# Select one of 2^n nets by n select nets, lowest select bit first
proc claim_select {inputs selects} {
    foreach select $selects {
        set select_p [claim_gate BUFx4_ASAP7_75t_L A $select]
        set select_n [claim_gate INVx3 A $select]
        set next {}
        foreach {low high} $inputs {
            lappend next [claim_gate AO22x1 A1 $low A2 $select_n B1 $high B2 $select_p]
        }
        set inputs $next
    }
    if {[llength $inputs] != 1} {
        error "eco: select of [llength $inputs] nets left"
    }
    return [lindex $inputs 0]
}

# Add a scan register on the clock leaf of a neighbour, next to it in its chain
proc claim_register_new {name neighbour} {
    set block [ord::get_db_block]
    set near [claim_register $neighbour]
    set inst [odb::dbInst_create $block [claim_master SDFHx1] "$name\$_DFFE_PP_"]
    lappend ::claim_cells $inst
    [$inst findITerm CLK] connect [[$near findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$near findITerm SE] getNet]

    # Stitch it behind the neighbour
    set source [[$near findITerm QN] getNet]
    set output [claim_new_net]
    [$inst findITerm QN] connect $output
    set next ""
    foreach term [$source getITerms] {
        set mterm [[$term getMTerm] getName]
        set peer [$term getInst]
        if {$mterm eq "SI" || [string match scan_out_gate_* [$peer getName]]} {
            set next $term
        }
    }
    if {$next eq ""} {
        error "eco: $neighbour has no scan successor"
    }
    $next disconnect
    $next connect $output
    [$inst findITerm SI] connect $source
    lappend ::claim_reconnected "[[$next getInst] getName]/[[$next getMTerm] getName]"
    puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], scan behind [$near getName]"
    return $inst
}

proc claim_connect_d {inst net} {
    [$inst findITerm D] connect $net
}

# The chain that holds a register, by its scan output
# Hold buffers and repair inverters may stand between a register and the next one's scan
# input.
proc claim_scan_next {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set peer [$term getInst]
        if {[string match scan_out_gate_* [$peer getName]]} {
            return [list gate $peer]
        }
        if {[[$term getMTerm] getName] eq "SI"} {
            return [list register $peer]
        }
        if {[regexp {^(BUF|HB|INV)} [[$peer getMaster] getName]]} {
            set found [claim_scan_next [[claim_output_term $peer] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc claim_chain_of {inst} {
    for {set step 0} {$step < 5000} {incr step} {
        set found [claim_scan_next [[$inst findITerm QN] getNet]]
        if {$found eq ""} {
            error "eco: the chain ends at [$inst getName] without a scan output"
        }
        lassign $found kind peer
        if {$kind eq "gate"} {
            return [string range [$peer getName] [string length scan_out_gate_] end]
        }
        set inst $peer
    }
    error "eco: no scan output within 5000 registers"
}

# Record the chain lengths with the new register in its chain
proc claim_write_chains {from to inst} {
    set channel [open $from]
    set lengths [split [string trim [read $channel]] \n]
    close $channel
    set chain [claim_chain_of $inst]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    set channel [open $to w]
    puts $channel [join $lengths \n]
    close $channel
    puts "scan: chain lengths $lengths, chain $chain one longer"
}

# Select one of 2^n late nets by n early select nets, through a one-hot decode
proc claim_select_late {inputs selects} {
    set lines {1}
    foreach select [lreverse $selects] {
        set select_n [claim_gate INVx3 A $select]
        set select [claim_gate BUFx4_ASAP7_75t_L A $select]
        set next {}
        foreach line $lines {
            foreach polarity [list $select_n $select] {
                if {$line eq "1"} {
                    lappend next [claim_gate BUFx2 A $polarity]
                } else {
                    lappend next [claim_gate AND2x2 A $line B $polarity]
                }
            }
        }
        set lines $next
    }
    if {[llength $lines] != [llength $inputs]} {
        error "eco: [llength $lines] select lines for [llength $inputs] nets"
    }
    set terms {}
    foreach {line_low line_high} $lines {input_low input_high} $inputs {
        lappend terms [claim_gate AO22x1_ASAP7_75t_SL A1 $input_low A2 $line_low B1 $input_high B2 $line_high]
    }
    while {[llength $terms] > 1} {
        set next {}
        foreach {a b c d} $terms {
            lappend next [claim_gate OR4x1_ASAP7_75t_SL A $a B $b C $c D $d]
        }
        set terms $next
    }
    return [lindex $terms 0]
}

# AND of any number of nets, by a tree of gates of up to four inputs
proc claim_and {nets} {
    while {[llength $nets] > 1} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index 4} {
            set group [lrange $nets $index [expr {$index + 3}]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0] }
                2 { lappend next [claim_gate AND2x2 A [lindex $group 0] B [lindex $group 1]] }
                3 { lappend next [claim_gate AND3x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
                4 { lappend next [claim_gate AND4x1 A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3]] }
            }
        }
        set nets $next
    }
    return [lindex $nets 0]
}

# Compare an unsigned count, one bit narrower, with a limit: {greater equal}
# Bit pairs are merged in a tree, the higher half deciding unless it is equal.
proc claim_compare {count count_n limit} {
    set nodes {}
    foreach value $count value_n $count_n bound [lrange $limit 0 end-1] {
        lappend nodes [list [claim_gate NOR2x1 A $value_n B $bound] [claim_gate XNOR2x1 A $value B $bound]]
    }
    set top_n [claim_gate INVx1 A [lindex $limit end]]
    lappend nodes [list "" $top_n]
    while {[llength $nodes] > 1} {
        set next {}
        for {set index 0} {$index < [llength $nodes]} {incr index 2} {
            if {$index + 1 == [llength $nodes]} {
                lappend next [lindex $nodes $index]
                continue
            }
            lassign [lindex $nodes $index] low_greater low_equal
            lassign [lindex $nodes [expr {$index + 1}]] high_greater high_equal
            if {$high_greater eq ""} {
                set greater [claim_gate AND2x2 A $high_equal B $low_greater]
            } else {
                set greater [claim_gate AO21x1 A1 $high_equal A2 $low_greater B $high_greater]
            }
            lappend next [list $greater [claim_gate AND2x2 A $high_equal B $low_equal]]
        }
        set nodes $next
    }
    return [lindex $nodes 0]
}

# Follow a net back through buffers and inverters to its register: {name inversions}
proc claim_trace {net} {
    set inversions 0
    for {set step 0} {$step < 20} {incr step} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list [$inst getName] [expr {$inversions + ([[$driver getMTerm] getName] eq "QN")}]]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list "" $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

# The update term of the credit registers, neither stalled nor in reset
# The hold term of their D mux is the AND of the stall with the reset's complement, and
# its enable term is the complement of the hold, so the update is the enable less reset.
proc claim_credit_update {enable hold} {
    set gate ""
    set net $hold
    for {set step 0} {$step < 10 && $gate eq ""} {incr step} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set net [claim_pin_net $inst A]
            } else {
                set gate $inst
            }
        }
    }
    if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
        error "eco: the credit hold is not driven by an AND2"
    }
    foreach pin {A B} {
        set net [claim_pin_net $gate $pin]
        lassign [claim_trace $net] source inversions
        if {[regexp {^u_core_reset\.delay_stage\\?\[1\\?\]} $source]} {
            if {$inversions % 2 != 1} {
                error "eco: the credit hold takes the reset in true polarity"
            }
            puts "eco: reset complement [$net getName] from $source"
            return [claim_gate AND2x2 A $enable B $net]
        }
    }
    error "eco: the credit hold has no reset input"
}
