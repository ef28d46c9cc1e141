# Cone replacement procedures

set ::cone_cells {}
set ::cone_registers {}
set ::cone_removed {}
set ::cone_reconnected {}
set ::cone_index 0
set ::cone_isolators {}

# Read a synthesized netlist: masters, pin nets, drivers and ports
# The netlist holds one cell a block, with one named pin connection a line, as the
# synthesis writes it. An output pin is known by its master's pin direction.
proc cone_read_netlist {file} {
    set db [ord::get_db]
    set ::cone_master [dict create]
    set ::cone_pins [dict create]
    set ::cone_driver [dict create]
    set ::cone_ports [dict create]
    set directions [dict create]

    set channel [open $file]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low port]} {
            if {$range eq ""} {
                dict set ::cone_ports $port $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ::cone_ports "$port\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^  (\w+) \\?(\S+)\s+\($} $line -> master name]} {
            dict set ::cone_master $name $master
            dict set ::cone_pins $name {}
        } elseif {$name ne "" && [regexp {^\s+\.(\w+)\(\\?([^ )]+)\s*\),?$} $line -> pin net]} {
            dict lappend ::cone_pins $name $pin $net
            set master [dict get $::cone_master $name]
            if {![dict exists $directions $master/$pin]} {
                set found [$db findMaster $master]
                if {$found eq "NULL"} {
                    error "eco: the netlist names master $master, which the kit lacks"
                }
                dict set directions $master/$pin [[$found findMTerm $pin] getIoType]
            }
            if {[dict get $directions $master/$pin] eq "OUTPUT"} {
                dict set ::cone_driver $net [list $name $pin]
            }
        } elseif {[regexp {^  \);} $line]} {
            set name ""
        }
    }
    close $channel
    puts "eco: read [dict size $::cone_master] cells of $file"
}

proc cone_is_boundary {master} {
    return [regexp {^(DFF|SDF|ICG|fake)} $master]
}

# Registers of the netlist whose names start with one of the prefixes
proc cone_netlist_registers {prefixes} {
    set found {}
    dict for {name master} $::cone_master {
        if {![regexp {^(DFF|SDF)} $master]} continue
        foreach prefix $prefixes {
            if {[string first "$prefix\[" $name] == 0 || [string first "$prefix\$" $name] == 0} {
                lappend found $name
            }
        }
    }
    return [lsort $found]
}

# Collect the netlist's fan-in of the registers' D pins back to registers and ports
# Returns the cone's cells; ::cone_inputs maps each net that enters the cone to its
# source, a register output or a port.
proc cone_collect {registers} {
    set cells [dict create]
    set ::cone_inputs [dict create]
    set pending {}
    foreach register $registers {
        lappend pending [dict get [dict get $::cone_pins $register] D]
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![dict exists $::cone_driver $net]} {
            if {![dict exists $::cone_ports $net]} {
                error "eco: net $net of the cone has no driver"
            }
            dict set ::cone_inputs $net [list port $net]
            continue
        }
        lassign [dict get $::cone_driver $net] name pin
        set master [dict get $::cone_master $name]
        if {[cone_is_boundary $master]} {
            dict set ::cone_inputs $net [list register $name $pin]
            continue
        }
        dict set cells $name 1
        foreach {input other} [dict get $::cone_pins $name] {
            if {$input ne $pin} {
                lappend pending $other
            }
        }
    }
    puts "eco: the new cone holds [dict size $cells] cells and [dict size $::cone_inputs] inputs"
    return [dict keys $cells]
}

# Walk the database's fan-in of the given D pins back to registers, macros and ports
proc cone_old_cells {terms} {
    set cells [dict create]
    set pending {}
    foreach term $terms {
        lappend pending [$term getNet]
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[cone_is_boundary $master] || [$inst isBlock]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $cells
}

# Keep only cells whose every load lies in the cone or at one of the given D pins
# A cell that also feeds other logic stays, and so does its own fan-in.
proc cone_exclusive {cells terms} {
    set ends [dict create]
    foreach term $terms {
        dict set ends [[$term getInst] getName]/[[$term getMTerm] getName] 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cells {
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                set net [$term getNet]
                if {$net eq "NULL"} continue
                set outside [expr {[llength [$net getBTerms]] > 0}]
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set peer [$load getInst]
                    if {[dict exists $cells [$peer getName]]} continue
                    if {[dict exists $ends [$peer getName]/[[$load getMTerm] getName]]} continue
                    set outside 1
                }
                if {$outside} {
                    dict unset cells $name
                    set changed 1
                    break
                }
            }
        }
    }
    return $cells
}

# Remove cells and the nets that they alone drove
proc cone_remove {cells} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name inst} $cells {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
            }
        }
        lappend ::cone_removed $name
        odb::dbInst_destroy $inst
    }
    set dropped 0
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    puts "eco: [dict size $cells] cells of the old cone removed, with $dropped nets"
}

# Name a cell or net as the database spells it, brackets escaped
proc cone_escape {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc cone_find_register {name} {
    set inst [[ord::get_db_block] findInst [cone_escape $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

# An input port's signal after its input buffer
proc cone_port_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    return [$term getNet]
                }
            }
        }
    }
    return $net
}

# Copies of a signal: its net and every net behind buffers of it
# A register or port that feeds much of the design reaches it through a buffer tree, and
# each cone load reads the copy nearest to it.
proc cone_copies {net} {
    set copies [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $copies
}

proc cone_net_place {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

# Connect each cone load of a copied signal to the copy whose driver is nearest
proc cone_nearest_copies {} {
    set moved 0
    dict for {name copies} $::cone_copy_sets {
        set places {}
        foreach copy $copies {
            lappend places [cone_net_place $copy]
        }
        foreach term $::cone_copy_loads($name) {
            lassign [[$term getInst] getLocation] x y
            set best ""
            set best_distance ""
            foreach copy $copies place $places {
                if {$place eq ""} continue
                lassign $place px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
            if {$best ne [$term getNet]} {
                $term disconnect
                $term connect $best
                incr moved
            }
        }
    }
    puts "eco: $moved cone loads moved to a nearer copy of their signal"
}

# Give the cone loads of each outside net a buffer of their own
# The outside net then gains one load, and none of its own pins moves when repair
# buffers the cone.
proc cone_isolate {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
    set count 0
    dict for {name copies} $::cone_copy_sets {
        set groups [dict create]
        foreach term $::cone_copy_loads($name) {
            dict lappend groups [[$term getNet] getName] $term
        }
        dict for {net terms} $groups {
            set inst [odb::dbInst_create $block $master "cone_cell_[incr ::cone_index]"]
            [$inst findITerm A] connect [$block findNet $net]
            set output [odb::dbNet_create $block "cone_net_[incr ::cone_index]"]
            [$inst findITerm Y] connect $output
            foreach term $terms {
                $term disconnect
                $term connect $output
            }
            lappend ::cone_cells $inst
            lappend ::cone_isolators $inst
            incr count
        }
    }
    puts "eco: $count buffers between outside nets and the cone"
}

# Stand each buffer of an outside net beside that net's driver, so that the outside net
# gains no wire to speak of and the buffer drives the way to the cone
proc cone_place_isolators {} {
    foreach inst $::cone_isolators {
        set place [cone_net_place [[$inst findITerm A] getNet]]
        if {$place ne ""} {
            $inst setLocation {*}$place
        }
    }
}

# Add a scan register for each name on the clock leaf of a neighbour, behind it in its chain
proc cone_add_registers {names neighbour} {
    set block [ord::get_db_block]
    set near [cone_find_register $neighbour]
    if {$near eq "NULL"} {
        error "eco: no register $neighbour"
    }
    set master [$near getMaster]
    set clock [[$near findITerm CLK] getNet]
    set enable [[$near findITerm SE] getNet]

    # Find the scan input that follows the neighbour
    set source [[$near findITerm QN] getNet]
    set next ""
    foreach term [$source getITerms] {
        set peer [$term getInst]
        if {[[$term getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$peer getName]]} {
            set next $term
        }
    }
    if {$next eq ""} {
        error "eco: $neighbour has no scan successor"
    }

    # Chain the new registers between the neighbour and its successor
    set added {}
    foreach name $names {
        set inst [odb::dbInst_create $block $master [cone_escape $name]]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $source
        set source [odb::dbNet_create $block "cone_scan_[incr ::cone_index]"]
        [$inst findITerm QN] connect $source
        lappend ::cone_cells $inst
        lappend ::cone_registers $inst
        lappend added $inst
    }
    $next disconnect
    $next connect $source
    lappend ::cone_reconnected "[[$next getInst] getName]/[[$next getMTerm] getName]"
    puts "eco: [llength $added] registers on [$clock getName], scan behind $neighbour"
    return $added
}

# Build the new cone in the database and return its net for each netlist net
proc cone_build {cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set nets [dict create]

    # Map the cone's inputs onto the database, with the copies of each signal
    # The copies are taken before any new cell joins, so that no new buffer counts as one.
    set ::cone_copy_sets [dict create]
    array unset ::cone_copy_loads
    dict for {net source} $::cone_inputs {
        if {[lindex $source 0] eq "port"} {
            dict set nets $net [cone_port_signal $net]
            dict set ::cone_copy_sets $net [cone_copies [dict get $nets $net]]
            continue
        }
        lassign $source kind name pin
        set inst [cone_find_register $name]
        if {$inst eq "NULL"} {
            error "eco: the cone reads register $name, which the database lacks"
        }
        set found [[$inst findITerm $pin] getNet]
        if {$found eq "NULL"} {
            error "eco: register $name has no net on $pin"
        }
        dict set nets $net $found
        dict set ::cone_copy_sets $net [cone_copies $found]
    }

    # Add each cell with a net for every output
    foreach name $cells {
        set master [$db findMaster [dict get $::cone_master $name]]
        set inst [odb::dbInst_create $block $master "cone_cell_[incr ::cone_index]"]
        lappend ::cone_cells $inst
        foreach {pin net} [dict get $::cone_pins $name] {
            set term [$inst findITerm $pin]
            if {![$term isOutputSignal]} continue
            set new [odb::dbNet_create $block "cone_net_[incr ::cone_index]"]
            $term connect $new
            dict set nets $net $new
        }
        dict set ::cone_instances $name $inst
    }

    # Connect the inputs, noting the loads of signals from outside the cone
    foreach name $cells {
        set inst [dict get $::cone_instances $name]
        foreach {pin net} [dict get $::cone_pins $name] {
            set term [$inst findITerm $pin]
            if {[$term isOutputSignal]} continue
            if {![dict exists $nets $net]} {
                error "eco: net $net at $name/$pin has no source in the cone"
            }
            $term connect [dict get $nets $net]
            if {[dict exists $::cone_inputs $net]} {
                lappend ::cone_copy_loads($net) $term
            }
        }
    }
    puts "eco: [llength $cells] cone cells added"
    return $nets
}

# Drive each register's D pin from the new cone
proc cone_connect_registers {registers nets} {
    foreach name $registers {
        set inst [cone_find_register $name]
        set term [$inst findITerm D]
        set net [dict get [dict get $::cone_pins $name] D]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
            lappend ::cone_reconnected "[$inst getName]/D"
        }
        $term connect [dict get $nets $net]
    }
}

# Place each new cell at the mean of the cells that it connects
# New cells that join only new cells settle over a few passes.
proc cone_place {} {
    set places [dict create]
    foreach inst $::cone_cells {
        dict set places $inst {}
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $::cone_cells {
            set xs {}
            set ys {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} continue
                if {[llength [$net getITerms]] > 40} continue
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
    foreach inst $::cone_cells {
        set place [dict get $places $inst]
        if {$place eq {}} {
            error "eco: no place found for [$inst getName]"
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

# Record the net of every signal pin before the edit
proc cone_pin_snapshot {} {
    set ::cone_pin_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
            dict set ::cone_pin_nets $name/[[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
}

# Write the counts of the edit against the pin snapshot
# Cells that the snapshot lacks are added, and a pin of a kept cell on another net is
# reconnected. Fillers are left out, because the edit takes them out and puts them back.
proc cone_write_counts {file} {
    global filler_masters tap_master
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set reconnected {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set physical 0
        foreach pattern [concat $tap_master $filler_masters] {
            if {[string match $pattern $master]} {
                set physical 1
            }
        }
        if {$physical} continue
        set name [$inst getName]
        set kept 0
        foreach term [$inst getITerms] {
            set key $name/[[$term getMTerm] getName]
            if {![dict exists $::cone_pin_nets $key]} continue
            set kept 1
            set net [$term getNet]
            if {[dict get $::cone_pin_nets $key] ne [expr {$net eq "NULL" ? "" : [$net getName]}]} {
                lappend reconnected $key
            }
        }
        if {!$kept} {
            incr added
        } elseif {[dict exists $::eco_snapshot $name] && [lindex [dict get $::eco_snapshot $name] 0] ne $master} {
            incr resized
        }
    }
    set channel [open $file w]
    puts $channel "cells added: $added"
    puts $channel "cells removed: [llength $::cone_removed]"
    puts $channel "cells with another master: $resized"
    puts $channel "pins reconnected: [llength $reconnected]"
    foreach pin [lsort $reconnected] {
        puts $channel "  $pin"
    }
    close $channel
    puts "eco: $added cells added, [llength $::cone_removed] removed, $resized with another master, [llength $reconnected] pins reconnected"
}

# Record the chain lengths with the new registers in their chain
proc cone_write_chains {from to chain count} {
    set channel [open $from]
    set lengths [split [string trim [read $channel]] \n]
    close $channel
    lset lengths $chain [expr {[lindex $lengths $chain] + $count}]
    set channel [open $to w]
    puts $channel [join $lengths \n]
    close $channel
}

# Repair the new cone alone
# Every other cell and every net that no new cell drives is held by dont_touch, and the
# cells are locked in place, so that repair sizes, swaps and buffers only the new cells
# and their own nets. Hold is padded on those nets alone too, because the estimate of the
# wires differs from the extraction that the rest of the design was signed off on.
proc cone_repair {} {
    global eco_max_utilization eco_hold_margin
    set block [ord::get_db_block]
    set held {}
    set locked {}
    set new [dict create]
    foreach inst $::cone_cells {
        dict set new [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "repair: [llength $held] cells held, [llength $locked] locked, [dict size $new] new cells free"

    # Hold every net that no new cell drives
    set nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
        if {$driver ne "" && [dict exists $new $driver]} continue
        $net setDoNotTouch 1
        lappend nets $net
    }

    estimate_parasitics -placement
    eco_timing "placed, estimated"
    repair_design -max_utilization $eco_max_utilization
    repair_timing -setup -setup_margin $::cone_setup_margin -max_passes 20 -max_utilization $eco_max_utilization \
        -skip_last_gasp
    eco_timing "after setup repair"

    # Pad hold on the nets that the new cells drive
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $eco_max_utilization
    eco_timing "after hold repair"
    foreach net $nets {
        $net setDoNotTouch 0
    }

    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
