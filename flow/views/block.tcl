# Hand-off abstract and netlists

source flow/common.tcl
set database_dir $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
puts "stage: loading $database_dir/final.odb"
read_db $database_dir/final.odb
set block [ord::get_db_block]

# Write the abstract
# The abstract blocks every layer that the block uses over the whole die, the M8 straps
# included, because they carry both supplies. M9 holds nothing but the supply pins of
# the grid, so its blockage is taken out again to let the top's mesh land on them.
set lef_file $views_dir/oakham_encap.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        set skip 0
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skip 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq "M9"}]
    }
    if {$in_obstruction && $skip} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "the abstract has no M9 blockage to take out"
}
set channel [open $lef_file w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "stage: wrote $lef_file, blockage on M1 to M8, supply pins on M9"

# Write the netlists
# The one without supplies leaves out the cells that have no signal pins. The one with
# supplies keeps every cell, for LVS at the top.
set physical_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical_masters $master
    }
}
write_verilog -remove_cells $physical_masters $views_dir/oakham_encap.v
puts "stage: wrote $views_dir/oakham_encap.v without the [llength $physical_masters] filler, decap and tap masters"
write_verilog -include_pwr_gnd $views_dir/oakham_encap_power.v
puts "stage: wrote $views_dir/oakham_encap_power.v"
