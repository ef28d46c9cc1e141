# Spare cell list

source flow/settings.tcl
source eco/spare_settings.tcl
source eco/length_claim_cells.tcl
set database $::env(LIST_DATABASE)
set list_file $::env(SPARE_LIST)

read_db $database/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write one line for each spare cell
# A flop gets its clock leaf and its chain, the index of the scan output it reaches.
set lines [list "# Spare cells of $database/final.odb, written by scripts/list_spares.tcl" \
    "instance,kind,master,x_um,y_um,orient,clock_leaf,scan_chain"]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp "^${spare_prefix}g\\d+_(.+?)(_\\d+)?$" $name -> kind]} {
        error "check: cannot tell the kind of $name"
    }
    lassign [$inst getLocation] x y
    set leaf ""
    set chain ""
    if {$kind eq "flop"} {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set chain [claim_chain_of $inst]
    }
    lappend lines [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $kind [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $leaf $chain]
    incr count
}
if {!$count} {
    error "check: no spare cells in $database/final.odb"
}
set channel [open $list_file w]
puts $channel [join $lines \n]
close $channel
puts "views: $count spare cells listed in $list_file"
