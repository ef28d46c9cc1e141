# Layout pictures

source flow/settings.tcl
set def_file $::env(DEF_FILE)
set stem [file rootname $def_file]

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

# Set display controls, going on past a name that this viewer lacks
proc show {control visible} {
    if {[catch {gui::set_display_controls $control visible $visible} message]} {
        puts "pictures: no display control $control"
    }
}

# Draw the pictures, leaving the viewer on an error
proc draw {stem} {
    set die [[ord::get_db_block] getDieArea]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]

    # Draw cells, macros, pins and blockages without the power grid
    show "*" false
    show "Layers/*" true
    show "Instances/*" true
    show "Instances/Physical/*" false
    show "Nets/*" false
    show "Shape Types/*" true
    show "Shape Types/Routing/*" false
    show "Misc/Instances/Pins" true
    show "Misc/Instances/Blockages" true
    show "Misc/Scale bar" true
    save_image -area $area -width 900 $stem.png
    puts "pictures: wrote $stem.png"

    # Draw cell density and estimated routing demand
    show "Instances/StdCells/*" false
    show "Heat Maps/Placement Density" true
    save_image -area $area -width 900 ${stem}_density.png
    puts "pictures: wrote ${stem}_density.png"
    show "Heat Maps/Placement Density" false
    show "Heat Maps/Estimated Congestion (RUDY)" true
    save_image -area $area -width 900 ${stem}_rudy.png
    puts "pictures: wrote ${stem}_rudy.png"
}
if {[catch {draw $stem} message]} {
    puts "pictures: $message"
    exit 1
}
exit
