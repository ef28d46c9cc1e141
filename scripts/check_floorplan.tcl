# Floorplan and scan check

source flow/settings.tcl
set odb_file $::env(CHECK_ODB)
read_db $odb_file
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures 0
puts "check: $odb_file"

proc microns {dbu} {
    global scale
    expr {double($dbu) / $scale}
}

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "check: pass  $name ($detail)"
    } else {
        puts "check: FAIL  $name ($detail)"
        incr failures
    }
}

# Outline
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] [format "%.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.15}] \
    [format "%.3f of cells and macros, started at %.2f" $utilization $core_utilization]

# Macros stand upright, flush with the north edge and clear of the corridor
set turned {}
set low {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $core_bottom + $corridor_height || [microns [$box xMin]] < $core_left || [microns [$box xMax]] > $core_right} {
        lappend low [$inst getName]
    }
}
verdict macro_orientation [expr {![llength $turned]}] "[llength $macros] macros, turned: [expr {[llength $turned] ? [join $turned {, }] : {none}}]"
verdict macro_area [expr {![llength $low]}] "outside the macro area: [expr {[llength $low] ? [join $low {, }] : {none}}]"

# Each column top touches the north edge
set tops {}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach other $macros {
        set above [$other getBBox]
        if {[$above yMin] >= [$box yMax] && [$above xMin] < [$box xMax] && [$box xMin] < [$above xMax]} {
            set covered 1
        }
    }
    if {!$covered && $core_top - [microns [$box yMax]] > 0.1} {
        lappend tops [$inst getName]
    }
}
verdict macro_north [expr {![llength $tops]}] "columns off the north edge: [expr {[llength $tops] ? [join $tops {, }] : {none}}]"

# Keep-outs round the macros
set intruders 0
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo_x + 0.001}] [expr {[microns [$box yMin]] - $macro_halo_y + 0.001}] \
        [expr {[microns [$box xMax]] + $macro_halo_x - 0.001}] [expr {[microns [$box yMax]] + $macro_halo_y - 0.001}]]
}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    foreach keepout $keepouts {
        lassign $keepout keep_left keep_bottom keep_right keep_top
        if {$left < $keep_right && $keep_left < $right && $bottom < $keep_top && $keep_bottom < $top} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $macro_halo_x um of a macro"

# Pins by side and layer
set misplaced {}
set die [$block getDieArea]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        s_axis_* { set side west }
        m_axis_* - icmp_axis_* { set side east }
        default { set side north }
    }
    set layers [expr {$side eq "north" ? $pin_layers_vertical : $pin_layers_horizontal}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west { set ok [expr {[$box xMin] == [$die xMin]}] }
                east { set ok [expr {[$box xMax] == [$die xMax]}] }
                north { set ok [expr {[$box yMax] == [$die yMax]}] }
            }
            if {!$ok || $layer ni $layers} {
                lappend misplaced "$name $layer"
            }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side or layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Signal layers
regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[regexp {M(\d+)} [[$shape getTechLayer] getName] -> number] && $number > 7} {
                incr high_wires
            }
        }
    }
}
verdict routing_layers [expr {$highest <= 7 && $high_wires == 0}] "signals on $signal_layers, $high_wires wire shapes above M7"

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} { set term [$inst findITerm A] }
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

# Follow a chain net to the next scan flop, through repair buffers and inverters
# Returns the flop, or none and the net that carries a scan output.
proc chain_step {net} {
    set queue [list $net]
    set seen {}
    set ending NULL
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { set ending $net }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[[$term getMTerm] getName] eq "SI"} {
                return [list [$term getInst] $net]
            }
            if {[regexp {^(BUF|INV|HB|AND2)} [[[$term getInst] getMaster] getName]]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return [list "" $ending]
}

# Scan chains
set reset_nets {}
foreach port {rst_n s_axil_aresetn} {
    set net [[$block findBTerm $port] getNet]
    dict set reset_nets [$net getName] 1
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [llength [[$term getInst] getITerms]] <= 4} {
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    dict set reset_nets [[$out getNet] getName] 1
                }
            }
        }
    }
}
set flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
set lengths {}
set chain_faults {}
for {set index 0} {$index < 64} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        lassign [chain_step $net] next net
        if {$next eq ""} break
        incr length
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$length > $flops} {
            lappend chain_faults "chain $index loops"
            break
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$net eq "NULL" || $out eq "NULL" || [$out getNet] ne $net} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $clocks] != 1} {
        lappend chain_faults "chain $index mixes clocks [dict keys $clocks]"
    }
    if {$last ne "" && [dict exists $reset_nets [[[$last findITerm D] getNet] getName]]} {
        lappend chain_faults "chain $index ends on a synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
set mean [expr {[llength $lengths] ? double($chained) / [llength $lengths] : 0}]
verdict scan_chain_count [expr {[llength $lengths] == $scan_chain_count}] "[llength $lengths] chains"
verdict scan_coverage [expr {$chained == $flops}] "$chained of $flops scan flops on chains"
verdict scan_balance [expr {$mean > 0 && $longest <= 1.1 * $mean}] [format "lengths %s, longest %.2f of the mean" $lengths [expr {$mean > 0 ? $longest / $mean : 0}]]
verdict scan_chain_rules [expr {![llength $chain_faults]}] "[expr {[llength $chain_faults] ? [join $chain_faults {, }] : {one clock each, no synchronizer first stage at an end}}]"

# Scan enable tree
set scan_net [[$block findBTerm scan_en] getNet]
set widest 0
foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
    }
}
verdict scan_enable_tree [expr {[llength [$scan_net getITerms]] <= $scan_enable_fanout + 1 && $widest <= $scan_enable_fanout + 1}] \
    "scan_en drives [llength [$scan_net getITerms]] pins, widest branch $widest"

if {$failures} {
    error "check: $failures checks failed"
}
puts "check: all passed"
