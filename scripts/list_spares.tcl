# Spare cell list

source flow/settings.tcl
source eco/spare_settings.tcl
source eco/length_claim_cells.tcl
set database $::env(LIST_DATABASE)
set list_file $::env(SPARE_LIST)

read_db $database/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the used list of the metal-only change
# A database without a change still needs the list, with its header line alone, so a
# lost file never shows every spare as free.
set used_file $database/used_spares.csv
if {![file readable $used_file]} {
    error "check: cannot read the used list $used_file"
}
set channel [open $used_file]
set used_text [read $channel]
close $channel
set columns {}
set used {}
set number 0
foreach line [split $used_text \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {![llength $columns]} {
        set columns $fields
        set instance_column [lsearch -exact $columns instance]
        if {$instance_column < 0} {
            error "check: line $number of $used_file is a header without an instance column"
        }
        continue
    }
    set name [string trim [lindex $fields $instance_column]]
    if {[llength $fields] != [llength $columns] || $name eq ""} {
        error "check: cannot parse line $number of $used_file: $line"
    }
    if {![string match ${spare_prefix}* $name] || [$block findInst $name] eq "NULL"} {
        error "check: line $number of $used_file names $name, which is no spare cell of $database/final.odb"
    }
    lappend used $name
}
if {![llength $columns]} {
    error "check: $used_file has no header line"
}
puts "views: [llength $used] spare cells in use from $used_file"

# Write one line for each spare cell
# A flop gets its clock leaf and its chain, the index of the scan output it reaches.
set lines [list "# Spare cells of $database/final.odb, written by scripts/list_spares.tcl" \
    "# The used column marks the spares taken by the metal-only change, from its used list $used_file" \
    "instance,kind,master,x_um,y_um,orient,clock_leaf,scan_chain,used"]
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
    lappend lines [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%d" $name $kind [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $leaf $chain [expr {$name in $used}]]
    incr count
}
if {!$count} {
    error "check: no spare cells in $database/final.odb"
}
set channel [open $list_file w]
puts $channel [join $lines \n]
close $channel
puts "views: $count spare cells listed in $list_file, [llength $used] of them used"
