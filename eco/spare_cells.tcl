# Spare cells on the routed database

source eco/common.tcl
source eco/length_claim_cells.tcl
source eco/cone_cells.tcl
source eco/spare_settings.tcl
eco_load
set before [eco_timing before]

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Note the free stretch of each row, where only fill stands
set block [ord::get_db_block]
set free [dict create]
foreach inst [$block getInsts] {
    if {![spare_matches [[$inst getMaster] getName] $filler_masters]} continue
    set box [$inst getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y stretches} $free {
    set merged {}
    foreach stretch [lsort -integer -index 0 $stretches] {
        lassign $stretch x0 x1
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged $stretch
        }
    }
    dict set free $y $merged
}
puts "spare: free stretches in [dict size $free] rows"

# Open the edit session
remove_fillers
eco_snapshot
cone_pin_snapshot
global_route -start_incremental
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_is_standard {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        return 0
    }
    return [expr {![string match $::tap_master [$master getName]]}]
}

# Cut the core into tiles no wider or taller than the pitch
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set tile_w [expr {double([$core dx]) / $columns}]
set tile_h [expr {double([$core dy]) / $rows}]
puts "spare: $columns x $rows tiles of [format %.2f [expr {$tile_w / $dbu}]] x [format %.2f [expr {$tile_h / $dbu}]] um"

# Sum the standard cells of each tile and half tile
set standard {}
foreach inst [$block getInsts] {
    if {![spare_is_standard $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend standard [list [expr {round($x)}] [expr {round($y)}]]
    set column [expr {min($columns - 1, int(($x - $core_x) / $tile_w))}]
    set row [expr {min($rows - 1, int(($y - $core_y) / $tile_h))}]
    set half [expr {($x - $core_x) / $tile_w - $column >= 0.5}]
    foreach key [list $column,$row $column,$row,$half] {
        if {![info exists cell_count($key)]} {
            set cell_count($key) 0
            set sum_x($key) 0.0
            set sum_y($key) 0.0
        }
        incr cell_count($key)
        set sum_x($key) [expr {$sum_x($key) + $x}]
        set sum_y($key) [expr {$sum_y($key) + $y}]
    }
    if {[string match SDF* [[$inst getMaster] getName]] && [spare_matches [$inst getName] $spare_focus]} {
        incr focus_count($column,$row)
    }
}

# Put a group at the centroid of each tile, or of each half of a focus tile
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile $column,$row
        if {![info exists cell_count($tile)]} continue
        set keys [list $tile]
        if {[info exists focus_count($tile)] && $focus_count($tile) >= $spare_focus_registers} {
            set keys {}
            foreach half {0 1} {
                if {[info exists cell_count($tile,$half)]} {
                    lappend keys $tile,$half
                }
            }
            puts "spare: tile $tile holds $focus_count($tile) focus registers, [llength $keys] groups"
        }
        foreach key $keys {
            lappend centres [list [expr {round($sum_x($key) / $cell_count($key))}] [expr {round($sum_y($key) / $cell_count($key))}]]
        }
    }
}
puts "spare: [llength $centres] groups on the grid"

# Trace each register's clock leaf back to its port
# A leaf whose drivers are buffers and inverters alone runs every cycle. A leaf behind a
# clock gate runs only while the gate is enabled.
proc spare_leaf_root {net} {
    if {[info exists ::spare_roots($net)]} {
        return $::spare_roots($net)
    }
    set root ""
    set gated 0
    set trace $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$trace getBTerms]
        if {[llength $ports]} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach term [$trace getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$driver findITerm A]
        } else {
            break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set trace [$input getNet]
    }
    set ::spare_roots($net) [list $root $gated]
    return $::spare_roots($net)
}

# Find the leaves of the port registers
# Such a leaf takes spare flops only within the anchor reach, because a long added wire
# delays the port register's clock against its port budget. With a group 52 um away on
# its leaf, an input register of the management port kept 1.7 ps of hold at FF (trial
# on the layout of run a0-w4-14).
set control_ports {clk s_axil_aclk rst_n s_axil_aresetn scan_en}
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $control_ports || [string match scan_* [get_full_name $port]]} continue
    set port
}]
set data_outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
}]
set port_leaves [dict create]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
        dict set port_leaves [$clock getName] 1
    }
}
puts "spare: [dict size $port_leaves] clock leaves hold port registers"

# Registers that spare flops can follow
# The register must hang on a leaf of the clock tree, since the macro clock chains were
# tuned and take no more load. The scan output must feed the next scan input directly,
# and the next register must be on the same leaf, because a register on another leaf can
# be clocked late enough to leave the last spare flop's short path without hold margin.
# The first spare flop loads the register's own output, so that must have setup slack
# to spare.
set anchors {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} continue
    lassign [spare_leaf_root $clock] root gated
    if {$root ni {clk s_axil_aclk}} continue
    set next ""
    foreach term [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "SI" && [string match SDF* [[[$term getInst] getMaster] getName]]
                && [[[$term getInst] findITerm CLK] getNet] eq $clock} {
            set next $term
        }
    }
    if {$next eq ""} continue
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]/QN]] slack_max]
    if {![string is double -strict $slack] || $slack < $spare_anchor_slack} continue
    lassign [$inst getLocation] x y
    lappend anchors [list $inst $next $x $y $gated $root [dict exists $port_leaves [$clock getName]]]
}
puts "spare: [llength $anchors] registers can take spare flops behind them, [llength [lsearch -all -index 4 $anchors 0]] of them on ungated leaves"

# Clock leaves that can take a group's flops
# A leaf's distance from the flops is that from their midpoint to the nearest pin of the
# leaf, which is about the wire that the route adds. A leaf with an anchor keeps the one
# nearest the flops.
set leaf_pins [dict create]
set leaf_anchors [dict create]
set leaf_drive [dict create]
foreach anchor $anchors {
    set leaf [[[[lindex $anchor 0] findITerm CLK] getNet] getName]
    dict lappend leaf_anchors $leaf $anchor
    if {[dict exists $leaf_pins $leaf]} continue
    set pins {}
    foreach term [[$block findNet $leaf] getITerms] {
        lappend pins {*}[lrange [$term getAvgXY] 1 2]
        if {[$term isOutputSignal] && [regexp {x(\d+)} [[[$term getInst] getMaster] getName] -> drive]} {
            dict set leaf_drive $leaf $drive
        }
    }
    dict set leaf_pins $leaf $pins
}
puts "spare: anchors on [dict size $leaf_pins] clock leaves"

proc spare_leaf_distance {leaf x y} {
    set best ""
    foreach {px py} [dict get $::leaf_pins $leaf] {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Rank of a leaf for flops at x y, or -1 where it may not take them
# An ungated core clock leaf within the anchor reach goes ahead of every other leaf, so
# that the flops run every cycle whatever enable a change needs. A leaf takes the flops
# of one group only, because two far groups on one leaf drew 168 um of wire and 86 ps of
# clock slew at TT against 60 (run a0-w4-13). Groups over the north end of the macro
# field stand among management registers, and a core leaf 92 um away gave 101.6 ps
# there (run a0-w4-14), so both clocks' leaves serve. A leaf with a weak driver takes
# flops only within the spare distance, since one driven by a BUFx4 took 64.1 ps with a
# group 65 um away, where a BUFx12f leaf 83 um away took 38 ps (trials on the layouts of
# runs a0-w4-14 and a0-w4-15).
proc spare_leaf_tier {leaf distance} {
    lassign [lindex [dict get $::leaf_anchors $leaf] 0] inst next ax ay gated root port
    if {$port && $distance > $::anchor_reach} {
        return -1
    }
    if {(![dict exists $::leaf_drive $leaf] || [dict get $::leaf_drive $leaf] < $::spare_strong_leaf_drive) && $distance > $::weak_leaf_reach} {
        return -1
    }
    return [expr {$gated || $root ne "clk" || $distance > $::anchor_reach}]
}

proc spare_flop_midpoint {flops} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Chain a group's flops behind the nearest anchor of a leaf
# The flops take the anchor's clock leaf and scan enable and drive the scan input of the
# register that followed it.
set anchor_reach [expr {round($spare_anchor_reach * $dbu)}]
set weak_leaf_reach [expr {round($spare_max_distance * $dbu)}]
set gated_flops 0
set lite_flops 0
set leaf_distances {}
proc spare_hook {group flops leaf distance} {
    global block
    lassign [spare_flop_midpoint $flops] x y
    set anchor ""
    foreach candidate [dict get $::leaf_anchors $leaf] {
        lassign $candidate inst next ax ay
        set reach [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$anchor eq "" || $reach < $anchor_distance} {
            set anchor $candidate
            set anchor_distance $reach
        }
    }
    lassign $anchor anchor next ax ay gated root
    dict set ::leaf_used $leaf 1
    lappend ::leaf_distances [expr {double($distance) / $::dbu}]
    if {$gated} {
        incr ::gated_flops [llength $flops]
    }
    if {$root ne "clk"} {
        incr ::lite_flops [llength $flops]
    }
    set source [[$anchor findITerm QN] getNet]
    set chain_index 0
    foreach inst $flops {
        [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
        [$inst findITerm SI] connect $source
        set source [odb::dbNet_create $block ${group}_scan_[incr chain_index]]
        [$inst findITerm QN] connect $source
        lappend ::spare_flops [list $inst $anchor]
    }
    $next disconnect
    $next connect $source
    lappend ::cone_reconnected "[[$next getInst] getName]/SI"
}

# Hook every waiting group to a free leaf, nearest pairs first
# Taken one group at a time, a far group took the one free leaf beside a later group,
# which then had to reach 48 um for its own (trial on the layout of run a0-w4-14).
proc spare_hook_waiting {} {
    set pairs {}
    dict for {group flops} $::waiting {
        lassign [spare_flop_midpoint $flops] x y
        dict for {leaf pins} $::leaf_pins {
            if {[dict exists $::leaf_used $leaf]} continue
            set distance [spare_leaf_distance $leaf $x $y]
            set tier [spare_leaf_tier $leaf $distance]
            if {$tier >= 0} {
                lappend pairs [list $tier $distance $group $leaf]
            }
        }
    }
    set hooked [dict create]
    foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
        lassign $pair tier distance group leaf
        if {[dict exists $hooked $group] || [dict exists $::leaf_used $leaf]} continue
        spare_hook $group [dict get $::waiting $group] $leaf $distance
        dict set hooked $group 1
    }
    dict for {group flops} $::waiting {
        if {![dict exists $hooked $group]} {
            error "spare: no free clock leaf for the flops of $group"
        }
    }
    set ::waiting [dict create]
}
set leaf_used [dict create]
set waiting [dict create]

# Find the wire shapes over the rows
# Pins under held metal have no access point, so a spare cell takes the nearest free
# stretch that no M1 or M2 shape, nor a via from them, crosses. Clock wires stay held
# in every round of the route, so a cell under one could keep a short (run a0-w4-10),
# and no spare stands under a clock wire.
set bin [expr {2 * $dbu}]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clock]
        for {set column [expr {[$shape xMin] / $bin}]} {$column <= [$shape xMax] / $bin} {incr column} {
            for {set row [expr {[$shape yMin] / $bin}]} {$row <= [$shape yMax] / $bin} {incr row} {
                lappend wire_bins($column,$row) $box
            }
        }
    }
}

# Count the wire shapes over a box, or return -1 where a clock wire crosses it
proc spare_wires_over {x0 y0 x1 y1} {
    set count 0
    for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
        for {set row [expr {$y0 / $::bin}]} {$row <= $y1 / $::bin} {incr row} {
            if {![info exists ::wire_bins($column,$row)]} continue
            foreach box $::wire_bins($column,$row) {
                lassign $box sx0 sy0 sx1 sy1 clock
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                    if {$clock} {
                        return -1
                    }
                    incr count
                }
            }
        }
    }
    return $count
}

# Rows and sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set margin [expr {round(0.1 * $dbu)}]
set reach [expr {round($spare_max_displacement * $dbu)}]

# Sites where a cell of this width fits within reach of its centre, with their distance
proc spare_candidates {width cx cy reach} {
    global free site_width row_height
    set candidates {}
    dict for {y stretches} $free {
        set dy [expr {abs($y + $row_height / 2 - $cy)}]
        if {$dy > $reach} continue
        set index 0
        foreach stretch $stretches {
            lassign $stretch x0 x1
            if {$x1 - $x0 >= $width} {
                set best [expr {$cx - $width / 2}]
                set best [expr {max($x0, min($x1 - $width, $best))}]
                set best [expr {$x0 + (($best - $x0) / $site_width) * $site_width}]
                foreach x [list $best $x0 [expr {$x0 + (($x1 - $width - $x0) / $site_width) * $site_width}]] {
                    set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
                    if {$distance <= $reach} {
                        lappend candidates [list $distance $x $y $index]
                    }
                }
            }
            incr index
        }
    }
    return $candidates
}

# Find the input pin shapes of a master on M1, as placed in a row of an orientation
proc spare_pin_boxes {master orient} {
    global row_height
    set key "[$master getName] $orient"
    if {[info exists ::pin_boxes($key)]} {
        return $::pin_boxes($key)
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M1"} continue
                set y0 [$geometry yMin]
                set y1 [$geometry yMax]
                if {$orient eq "MX"} {
                    lassign [list [expr {$row_height - $y1}] [expr {$row_height - $y0}]] y0 y1
                }
                lappend boxes [list [$geometry xMin] $y0 [$geometry xMax] $y1]
            }
        }
    }
    set ::pin_boxes($key) $boxes
    return $boxes
}

# Count the input pin shapes of a cell at a place that held M1 or M2 shapes cross
proc spare_pins_covered {master x y} {
    set covered 0
    foreach box [spare_pin_boxes $master $::row_orient($y)] {
        lassign $box x0 y0 x1 y1
        if {[spare_wires_over [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
            incr covered
        }
    }
    return $covered
}

# Place one cell in the nearest clear free stretch
# A clear stretch is looked for up to one and a half times the reach. Where none is
# clear, the stretch there whose input pins the fewest wires cross is taken, and then the
# one under the fewest wires, because a pin that held wires shut in has no access point
# and stops the route (spare_g011_ao21_0 in run a0-w4-20). The reach grows to three
# times the setting only where no stretch fits at all.
proc spare_place {inst cx cy} {
    global free site_width row_height margin row_orient
    set master [$inst getMaster]
    set width [$master getWidth]
    set chosen ""
    set fewest ""
    set fewest_pins ""
    foreach scale {1.0 1.5 2.0 3.0} {
        set candidates [spare_candidates $width $cx $cy [expr {round($scale * $::reach)}]]
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y index
            set wires [spare_wires_over [expr {$x - $margin}] [expr {$y + 20}] [expr {$x + $width + $margin}] [expr {$y + $row_height - 20}]]
            if {$wires < 0} continue
            if {!$wires} {
                set chosen $candidate
                set fewest 0
                break
            }
            set pins [spare_pins_covered $master $x $y]
            if {$fewest eq "" || $pins < $fewest_pins || ($pins == $fewest_pins && $wires < $fewest)} {
                set fewest $wires
                set fewest_pins $pins
                set chosen $candidate
            }
        }
        if {$fewest eq 0 || ($chosen ne "" && $scale >= 1.5)} break
    }
    if {$chosen eq ""} {
        error "spare: no free stretch within reach for [$inst getName]"
    }
    lassign $chosen distance x y index
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {[[$inst getBBox] yMin] != $y || [[$inst getBBox] xMin] != $x} {
        error "spare: [$inst getName] stands at [[$inst getBBox] xMin] [[$inst getBBox] yMin], not $x $y"
    }

    # Split the stretch around the cell
    set stretches [dict get $free $y]
    lassign [lindex $stretches $index] x0 x1
    set parts {}
    if {$x > $x0} {
        lappend parts [list $x0 $x]
    }
    if {$x + $width < $x1} {
        lappend parts [list [expr {$x + $width}] $x1]
    }
    dict set free $y [lreplace $stretches $index $index {*}$parts]
    return $fewest
}

proc spare_order {a b} {
    set tie_a [string match *_tie [$a getName]]
    set tie_b [string match *_tie [$b getName]]
    if {$tie_a != $tie_b} {
        return [expr {$tie_b - $tie_a}]
    }
    set width [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
    if {$width} {
        return $width
    }
    return [string compare [$a getName] [$b getName]]
}

# Add one group and place it around its centre
# Every input is tied low through the group's tie cell and every output is left open.
# The flops wait for a clock leaf until the groups around them are placed. The tie cell
# is placed first and wide cells next.
set spare_cells {}
set spare_flops {}
set group_index 0
set crossed 0

proc spare_add_group {centre} {
    global block spare_prefix spare_tie_master spare_group spare_cells spare_flops group_index crossed
    lassign $centre x y
    set group [format "%sg%03d" $spare_prefix [incr group_index]]
    set tie [odb::dbInst_create $block [claim_master $spare_tie_master] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [claim_output_term $tie] connect $low
    set cells [list $tie]

    set flops {}
    foreach {kind master count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [claim_master $master] ${group}_${kind}_$index]
            lappend cells $inst
            if {$kind eq "flop"} {
                [$inst findITerm D] connect $low
                lappend flops $inst
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $low
                }
            }
        }
    }

    # Place the cells and note the group's spread
    set spread 0
    foreach inst [lsort -command spare_order $cells] {
        if {[spare_place $inst $x $y]} {
            incr crossed
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set spread [expr {max($spread, $distance)}]
    }
    lappend spare_cells {*}$cells
    if {[llength $flops]} {
        dict set ::waiting $group $flops
    }
    return $spread
}

# Place the groups of the grid
set spreads [dict create]
set placed_centres [dict create]
foreach centre $centres {
    set spread [spare_add_group $centre]
    dict set spreads $group_index $spread
    dict set placed_centres $group_index $centre
}
spare_hook_waiting

# Cover every standard cell within the distance bound
# A cell is no further from a group's spare of any kind than from the group's centre plus
# the group's spread, the largest distance of its cells from that centre. A cell that no
# group covers so gets a group at the centroid of the uncovered cells near it.
set limit [expr {round($spare_max_distance * $dbu)}]
proc spare_uncovered {cells} {
    global limit spreads placed_centres
    set uncovered {}
    foreach cell $cells {
        lassign $cell x y
        set covered 0
        dict for {index centre} $placed_centres {
            lassign $centre cx cy
            if {abs($x - $cx) + abs($y - $cy) + [dict get $spreads $index] <= $limit} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    return $uncovered
}
set uncovered [spare_uncovered $standard]
set added 0
while {[llength $uncovered]} {
    lassign [lindex [lsort -integer -index 0 $uncovered] 0] ux uy
    set near_x 0
    set near_y 0
    set near 0
    foreach cell $uncovered {
        lassign $cell x y
        if {abs($x - $ux) + abs($y - $uy) <= 10 * $dbu} {
            incr near_x $x
            incr near_y $y
            incr near
        }
    }
    set centre [list [expr {$near_x / $near}] [expr {$near_y / $near}]]
    set spread [spare_add_group $centre]
    dict set spreads $group_index $spread
    dict set placed_centres $group_index $centre
    incr added
    set uncovered [spare_uncovered $uncovered]
}
spare_hook_waiting
puts "spare: $added groups added to cover every standard cell within $spare_max_distance um"
puts "spare: [llength $spare_cells] cells in $group_index groups, $crossed of them under wires"
puts "spare: [llength $spare_flops] flops, $gated_flops of them on gated leaves, $lite_flops on management clock leaves"
puts "spare: flops [format %.1f [tcl::mathfunc::max {*}$leaf_distances]] um from their clock leaf at most"

# Record the chain lengths with the spare flops in their chains
set channel [open $::env(ECO_FROM)/scan_chains.txt]
set lengths [split [string trim [read $channel]] \n]
close $channel
foreach record $spare_flops {
    lassign $record inst anchor
    set chain [claim_chain_of $inst]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
set channel [open $eco_dir/scan_chains.txt w]
puts $channel [join $lengths \n]
close $channel
puts "scan: chain lengths $lengths"

# Hold every routed wire that the edit leaves alone
# The spares stand in sites that only fill held, so no wire has to make room for them.
proc eco_hold_wires {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWireType] ne "ROUTED"} continue
        $net setWireType FIXED
        lappend held $net
    }
    puts "route: [llength $held] routed nets held"
    return $held
}

# Route the new nets and the nets that gained or lost a pin
eco_release_wires
global_route -end_incremental
set eco_spaced_slack ""
eco_detailed_route $eco_dir/drc.rpt 1

# Count the edit and write the database
set ::cone_removed {}
cone_write_counts $eco_dir/counts.txt

# Start the used list with its header alone, since no spare is in use yet
set channel [open $eco_dir/used_spares.csv w]
puts $channel "# Spare cells used by metal-only changes, written by eco/spare_cells.tcl (generated)"
puts $channel "instance,kind,master,x_um,y_um,connections"
close $channel

eco_save $before
