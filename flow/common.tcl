# Common stage procedures

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set core_period $::env(CORE_PERIOD)

proc read_kit_lef {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

proc read_kit_liberty {} {
    global platform_dir macro_masters
    foreach flavour {LVT SLVT RVT} {
        foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    foreach master $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$master.lib
    }
}

proc read_constraints {{check 1}} {
    global core_period platform_dir barred_cells
    read_sdc constraints/oakham_encap_func.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $barred_cells
    if {$check} {
        check_constraints
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "the constraints leave gaps (check_setup)"
    }
}

proc load_stage {name {check 1}} {
    global flow_dir
    puts "stage: loading $name"
    read_kit_liberty
    read_db $flow_dir/$name.odb
    read_constraints $check
}

proc save_stage {name} {
    global flow_dir
    puts "stage: saving $name"
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
