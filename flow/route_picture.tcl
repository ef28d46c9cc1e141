# Routed layout picture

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

# Draw macros and the wiring on M4 to M7, without the mesh and the cells
proc draw {stem} {
    set die [[ord::get_db_block] getDieArea]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]
    show "*" false
    show "Layers/*" true
    show "Layers/M1" false
    show "Layers/M2" false
    show "Layers/M3" false
    show "Layers/M8" false
    show "Layers/M9" false
    show "Instances/*" true
    show "Instances/Physical/*" false
    show "Instances/StdCells/*" false
    show "Nets/*" true
    show "Nets/Power" false
    show "Nets/Ground" false
    show "Shape Types/*" true
    show "Misc/Scale bar" true
    save_image -area $area -width 560 ${stem}_routed.png
    puts "pictures: wrote ${stem}_routed.png"
}
if {[catch {draw $stem} message]} {
    puts "pictures: $message"
    exit 1
}
exit
