# Routed layout picture

source flow/settings.tcl
set def_file $::env(DEF_FILE)
set stem [file rootname $def_file]_routed

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
puts "pictures: read $def_file"

# Set a display control, going on past a name that this viewer lacks
proc show {control visible} {
    if {[catch {gui::set_display_controls $control visible $visible} message]} {
        puts "pictures: no display control $control"
    }
}

# Draw the three layers, leaving the viewer on an error
proc draw {stem} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [$block getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]

    # Name every macro by its function
    # The label file holds the picture area and each macro box in microns, so the labels
    # can be drawn on the finished picture.
    set labels [open ${stem}_labels.txt w]
    puts $labels "area $area"
    set named 0
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set text ""
        foreach {pattern format} {
            {^g_way\[(\d+)\]\.u_way\.u_key_ram\.u_macro$} {way %s key}
            {^g_way\[(\d+)\]\.u_way\.u_entry_ram\.u_macro$} {way %s entry}
            {^u_context\.g_bank\[(\d+)\]\.u_bank_ram\.u_macro$} {context bank %s}
            {^u_connection\.u_dcid_ram\.u_macro()$} {connection DCID}
            {^u_connection\.u_param_ram\.u_macro()$} {connection params}
            {^u_icmp\.u_stage_ram\.u_macro()$} {ICMP buffer}
            {^u_payload\.g_slice\[(\d+)\]\.u_slice_ram\.u_macro$} {payload %s}
        } {
            if {[regexp $pattern $name -> index]} {
                set text [format $format $index]
                break
            }
        }
        if {$text eq ""} {
            error "macro $name has no label"
        }
        set box [$inst getBBox]
        puts $labels "[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $scale} }] $text"
        lappend macros [$inst getName]
        incr named
    }
    close $labels
    puts "pictures: $named macros labelled in ${stem}_labels.txt"

    # Find the clock trunk
    # The trunk is the clk port net, the nets of the two trunk buffers, the macro spine and
    # the branch buffers that feed each macro clock pin.
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[regexp {^(clk|clock_trunk\d*|macro_clock_spine|macro_clock\d*)$} [$net getName]]} {
            lappend trunk_nets [$net getName]
        }
    }
    set trunk_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clock_trunk_head\d*|clock_trunk_foot\d*|macro_clock_spine_buffer|macro_clock\d*)$} [$inst getName]]} {
            lappend trunk_cells [$inst getName]
        }
    }
    foreach pattern {clock_trunk_head* clock_trunk_foot* macro_clock_spine_buffer} {
        if {![llength [lsearch -glob -all $trunk_cells $pattern]]} {
            error "no trunk buffer $pattern"
        }
    }
    puts "pictures: trunk of [llength $trunk_nets] nets and [llength $trunk_cells] buffers"

    # Draw the cells and macro outlines without wires or the power grid
    # The viewer leaves out a cell that is smaller than a few pixels, so this layer is
    # drawn at twice the final width and scaled down afterwards.
    show "*" false
    show "Instances/StdCells/*" true
    show "Instances/Macro" true
    save_image -area $area -width 1400 ${stem}_cells.png
    puts "pictures: wrote ${stem}_cells.png"

    # Draw the macros alone in blue, then the trunk alone in red
    # The trunk is a layer of its own so that its thin wires can be widened before the
    # three layers are merged. The merge picks each layer out by these two colours.
    show "Instances/StdCells/*" false
    show "Instances/Macro" false
    foreach name $macros {
        gui::highlight_inst $name 7
    }
    save_image -area $area -width 1400 ${stem}_macros.png
    puts "pictures: wrote ${stem}_macros.png"
    gui::clear_highlights -1
    foreach name $trunk_nets {
        gui::highlight_net $name 4
    }
    foreach name $trunk_cells {
        gui::highlight_inst $name 4
    }
    save_image -area $area -width 1400 ${stem}_trunk.png
    puts "pictures: wrote ${stem}_trunk.png"
}
if {[catch {draw $stem} message]} {
    puts "pictures: $message"
    exit 1
}
exit
