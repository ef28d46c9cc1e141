# Metal-only trial on a copy of A0

source eco/common.tcl
source eco/spare_settings.tcl
eco_load
set block [ord::get_db_block]
set trial_dir $::env(ECO_DIR)

# Pick the spare AND2 nearest the credit register and a signal beside it
# The AND2's input A leaves its tie for the QN net of credit[0]. Its output stays open, so
# the function is unchanged and only metal and vias differ from A0.
set register [$block findInst {u_desc_queue.credit[0]$_DFFE_PP_}]
if {$register eq "NULL"} {
    error "trial: no register u_desc_queue.credit\[0\]"
}
lassign [$register getLocation] register_x register_y
set spare ""
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}g*_and2_0 [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$spare eq "" || $distance < $best} {
        set spare $inst
        set best $distance
    }
}
if {$spare eq ""} {
    error "trial: no spare AND2"
}
set signal [[$register findITerm QN] getNet]
set input [$spare findITerm A]
set tie [$input getNet]
puts "trial: [$spare getName]/A from [$tie getName] to [$signal getName], [format %.1f [expr {$best / 1000.0}]] um from the register"

# Move the input and route both nets again with every other wire held
set eco_spaced_slack ""
eco_snapshot
global_route -start_incremental
$input disconnect
$input connect $signal
foreach net [list $signal $tie] {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
eco_detailed_route $trial_dir/drc.rpt 1
set violations [eco_drc_count $trial_dir/drc.rpt]
if {$violations} {
    error "trial: $violations violations left by the detailed router"
}

# Write the trial and a copy with the spare moved by one site
write_def $trial_dir/final.def
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + $site_width}] $y
write_def $trial_dir/moved.def
puts "trial: wrote $trial_dir/final.def and moved.def, [$spare getName] one site east in the copy"
