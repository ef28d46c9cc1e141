# Scan flop swap

source flow/common.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

# Swap every flop for its scan twin
# SDFH stores SE ? SI : D and drives QN as DFFHQN does, so CLK, D and QN keep their nets.
# The twin has more pins, so the flop is made anew under its own name.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
            lappend left $name
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "$name has no scan twin"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
if {[llength $left]} {
    error "flops without a scan twin: [lsort -unique $left]"
}
puts "scan: $swapped flops swapped for scan flops"

save_stage 3_scan_swap
