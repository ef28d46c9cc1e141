# Floorplan, macros, pins, taps and power grid

source flow/common.tcl

# Read the netlist
read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design oakham_encap
read_constraints
set block [ord::get_db_block]

# Count the netlist with its scan flops against the fixed core
# Every flop becomes its scan twin before placement, so it is counted at the twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Make the die and rows
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Read the core back as the rows made it
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Find the macros by master and hierarchy
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set key_rams [find_macros fakeram_256x128 {^g_way\[(\d+)\]\.u_way\.u_key_ram\.u_macro$}]
set entry_rams [find_macros fakeram7_256x34 {^g_way\[(\d+)\]\.u_way\.u_entry_ram\.u_macro$}]
set bank_rams [find_macros fakeram_256x64 {^u_context\.g_bank\[(\d+)\]\.u_bank_ram\.u_macro$}]
set dcid_ram [find_macros fakeram_256x128 {^u_connection\.u_dcid_ram\.u_macro()$}]
set param_ram [find_macros fakeram_256x64 {^u_connection\.u_param_ram\.u_macro()$}]
set stage_ram [find_macros fakeram7_128x64 {^u_icmp\.u_stage_ram\.u_macro()$}]
set slice_rams [find_macros fakeregfile_64x64 {^u_payload\.g_slice\[(\d+)\]\.u_slice_ram\.u_macro$}]
set ways [llength $key_rams]
set found [expr {2 * $ways + [llength $bank_rams] + 3 + [llength $slice_rams]}]
set macro_count [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
if {$ways < 2 || [llength $entry_rams] != $ways || [llength $bank_rams] != 4 || [llength $slice_rams] != 5
        || [llength $dcid_ram] != 1 || [llength $param_ram] != 1 || [llength $stage_ram] != 1 || $found != $macro_count} {
    error "macro query found $found of $macro_count macros ($ways ways)"
}
puts "floorplan: $macro_count macros, WAYS = $ways"

# Place one macro with its top at or below a line, and inside the core
# The placer moves a macro onto the track grid, which can lift it past the line or
# past the east edge, so it is stepped back one track at a time until it fits.
proc place_below {inst left top orient} {
    global core_right
    set y [expr {$top - [macro_height $inst]}]
    while 1 {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
        set box [$inst getBBox]
        if {[microns [$box yMax]] > $top + 1e-6} {
            set y [expr {$y - 0.048}]
        } elseif {[microns [$box xMax]] > $core_right + 1e-6} {
            set left [expr {$left - 0.048}]
        } else {
            break
        }
    }
    $inst setPlacementStatus FIRM
    microns [[$inst getBBox] yMin]
}

# Decide whether each second macro stands under its first
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }
proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
set stack_room [expr {$core_height - $corridor_height - $macro_halo_y}]
set pair_height [expr {[macro_height [lindex $key_rams 0]] + $stack_gap + [macro_height [lindex $entry_rams 0]]}]
set under [expr {$pair_height <= $stack_room}]
puts [format "floorplan: key and entry stack %.2f um against %.2f um of room, entry RAM %s its key RAM" \
    $pair_height $stack_room [expr {$under ? "under" : "beside"}]]

# List the columns and gaps west to east
# A column is {pins members}: pins E or W, members from the north edge down.
set field {}
proc add_column {pins members} { global field; lappend field [list column $pins $members] }
proc add_gap {width kind} { global field; lappend field [list gap $width $kind] }
proc add_pair {pins first second} {
    global under entry_channel
    if {$under} {
        add_column $pins [list $first $second]
    } elseif {$pins eq "E"} {
        add_column E [list $second]
        add_gap $entry_channel entry
        add_column E [list $first]
    } else {
        add_column W [list $first]
        add_gap $entry_channel entry
        add_column W [list $second]
    }
}

# Zone 2, ways in mirrored pairs
lappend field [list zone 2]
for {set way 0} {$way < $ways} {incr way 2} {
    add_pair E [lindex $key_rams $way] [lindex $entry_rams $way]
    add_gap $pin_channel channel
    if {$way + 1 < $ways} {
        add_pair W [lindex $key_rams $way+1] [lindex $entry_rams $way+1]
    }
    add_gap $back_gap back
}

# Zone 3, context banks facing each other, connection RAMs on their own channel
lappend field [list zone 3]
add_column E [lrange $bank_rams 0 1]
add_gap $pin_channel channel
add_column W [lrange $bank_rams 2 3]
add_gap $back_gap back
add_pair E $dcid_ram $param_ram
add_gap $pin_channel channel

# Zone 4, payload stacks facing each other
lappend field [list zone 4]
add_column E [lrange $slice_rams 0 2]
add_gap $pin_channel channel
add_column W [lrange $slice_rams 3 4]

# Measure the field and share the rest out
set field_width 0.0
foreach item $field {
    switch [lindex $item 0] {
        column { set field_width [expr {$field_width + [tcl::mathfunc::max {*}[lmap inst [lindex $item 2] { macro_width $inst }]]}] }
        gap { set field_width [expr {$field_width + [lindex $item 1]}] }
    }
}
set stage_width [macro_width $stage_ram]
set spare [expr {$core_width - $field_width - $stage_width}]
if {$spare < 0} {
    error [format "macro columns need %.2f um of %.2f um" [expr {$field_width + $stage_width}] $core_width]
}
set zone1_width [expr {$site_width * round($west_share * $spare / $site_width)}]
puts [format "floorplan: macro field %.2f um, zone 1 %.2f um, east logic %.2f um" $field_width $zone1_width [expr {$spare - $zone1_width}]]

# Place the columns flush with the north edge
set x [expr {$core_left + $zone1_width}]
set zone_edges [list 1 $core_left]
set column_bottoms {}
foreach item $field {
    lassign $item kind value detail
    switch $kind {
        zone {
            lappend zone_edges $value $x
        }
        gap {
            set x [expr {$x + $value}]
        }
        column {
            set width [tcl::mathfunc::max {*}[lmap inst $detail { macro_width $inst }]]
            set y $core_top
            foreach inst $detail {
                set left [expr {$value eq "E" ? $x + $width - [macro_width $inst] : $x}]
                set bottom [place_below $inst $left $y [expr {$value eq "E" ? "MY" : "R0"}]]
                set y [expr {$bottom - $stack_gap}]
            }
            lappend column_bottoms $bottom
            set x [expr {$x + $width}]
        }
    }
}

# Place the ICMP staging RAM in the north-east corner, pins to the west
place_below [lindex $stage_ram 0] [expr {$core_right - $stage_width}] $core_top R0

# Check the macros
set lowest $core_top
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    if {$left < $core_left || $right > $core_right || $bottom < $core_bottom + $corridor_height || $top > $core_top} {
        error "[$inst getName] leaves the macro area"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "[$inst getName] is turned to [$inst getOrient]"
    }
    foreach other $placed {
        lassign $other name other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend placed [list [$inst getName] $left $bottom $right $top]
    set lowest [expr {min($lowest, $bottom)}]
}
puts [format "floorplan: lowest macro edge %.2f um above the core, corridor %.2f um" [expr {$lowest - $core_bottom}] $corridor_height]

# Cut rows round the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep cells off the macro edges
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
        [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]
}

# Block the channel mouths softly
set mouths 0
set x [expr {$core_left + $zone1_width}]
set index 0
foreach item $field {
    lassign $item kind value detail
    if {$kind eq "column"} {
        set x [expr {$x + [tcl::mathfunc::max {*}[lmap inst $detail { macro_width $inst }]]}]
        incr index
    } elseif {$kind eq "gap"} {
        if {$detail ne "back" && $index > 0 && $index < [llength $column_bottoms]} {
            set mouth_top [expr {max([lindex $column_bottoms $index-1], [lindex $column_bottoms $index])}]
            set blockage [odb::dbBlockage_create $block [dbu $x] [dbu [expr {$mouth_top - $mouth_depth}]] [dbu [expr {$x + $value}]] [dbu $mouth_top]]
            $blockage setSoft
            incr mouths
        }
        set x [expr {$x + $value}]
    }
}
puts "floorplan: $mouths soft blockages over channel mouths"

# Place the pins by side
set west {}
set east {}
set lite {}
set clocks {}
set north {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        s_axis_* { lappend west $name }
        m_axis_* - icmp_axis_* { lappend east $name }
        clk - s_axil_aclk { lappend clocks $name }
        s_axil_aresetn { lappend north $name }
        s_axil_* { lappend lite $name }
        default { lappend north $name }
    }
}
set die_right [expr {$core_right + $die_margin}]
set die_top [expr {$core_top + $die_margin}]

# Place the clock ports over the macro field, between supply straps
# The clock trunk runs from the clk port to the centre of the macro field, so the port
# stands above that centre and the trunk's wide wire runs straight down. A trunk with a
# horizontal leg under the north edge left the global router over capacity there, where
# the scan wires leave their ports (run a0-w2-6). Beside an M7 strap the trunk's
# double-width wire left the router one marker that it could not solve at the clk port
# (run a0-w2-5), so each clock port stands in the middle of a gap between two strap
# pairs, clk on M7 and s_axil_aclk one pitch west on M5.
set field_left 1e9
set field_right -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set field_left [expr {min($field_left, [microns [[$inst getBBox] xMin]])}]
    set field_right [expr {max($field_right, [microns [[$inst getBBox] xMax]])}]
}
set field_centre [expr {($field_left + $field_right) / 2}]
set strap_pitch [dict get $m7_strap pitch]
set strap_first [expr {$core_left + [dict get $m7_strap offset]}]
set gap_offset [expr {([dict get $m7_strap width] + [dict get $m7_strap spacing]) / 2 + $strap_pitch / 2}]
set clock_x [expr {$strap_first + $gap_offset + round(($field_centre - $strap_first - $gap_offset) / $strap_pitch) * $strap_pitch}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_top] -pin_size {0.032 0.069} -force_to_die_boundary
place_pin -pin_name s_axil_aclk -layer M5 -location [list [expr {$clock_x - $strap_pitch}] $die_top] -pin_size {0.024 0.084} \
    -force_to_die_boundary
puts [format "floorplan: clock ports at x %.2f (clk) and %.2f (s_axil_aclk) um" $clock_x [expr {$clock_x - $strap_pitch}]]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $lite -region top:0-[expr {$core_left + $zone1_width}]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
puts "floorplan: pins west [llength $west], east [llength $east], north [expr {[llength $lite] + [llength $clocks] + [llength $north]}]"

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Cross every macro's M4 supply pins with M5 straps
define_pdn_grid -macro -cells $macro_masters -name macros -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] -spacing [dict get $macro_m5_strap spacing] \
    -pitch [dict get $macro_m5_strap pitch] -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Check the supplies
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}

# Record the numbers
set record [open $flow_dir/floorplan.rpt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_width_um %.3f" $core_width]
puts $record [format "core_height_um %.3f" $core_height]
puts $record [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record "ways $ways"
puts $record "entry_ram [expr {$under ? "under" : "beside"}]"
puts $record [format "zone1_width_um %.2f" $zone1_width]
puts $record [format "field_width_um %.2f" $field_width]
puts $record [format "lowest_macro_um %.2f" [expr {$lowest - $core_bottom}]]
puts $record [format "corridor_um %.2f" $corridor_height]
foreach {zone edge} $zone_edges {
    puts $record [format "zone%s_west_um %.2f" $zone [expr {$edge - $core_left}]]
}
close $record

save_stage 2_floorplan
