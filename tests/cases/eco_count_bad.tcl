# Bad databases for the ECO count

source flow/settings.tcl
read_db $::env(COUNT_EDITED)
set block [ord::get_db_block]

# Pick a two-input gate of the base netlist
# New cells and scan output gates are passed over, since the ECO itself rewires the
# latter.
set victim NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match claim_cell_* $name] || [string match *claim_over* $name] || [string match scan_out_gate_* $name] || [string match spare_* $name]} continue
    if {![string match NAND2x* [[$inst getMaster] getName]]} continue
    set net_a [[$inst findITerm A] getNet]
    set net_b [[$inst findITerm B] getNet]
    if {$net_a ne "NULL" && $net_b ne "NULL" && $net_a ne $net_b} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    error "check: no two-input gate to edit"
}

# Move it by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + $site_width}] $y
puts "check: moved [$victim getName] from ($x $y) by $site_width"

# Tie its B input to the net of A
set term [$victim findITerm B]
$term disconnect
$term connect $net_a
puts "check: reconnected [$victim getName]/B from [$net_b getName] to [$net_a getName]"

write_db $::env(BAD_ODB)
puts "check: wrote $::env(BAD_ODB)"

# Remove a base inverter from a fresh copy
# The edit removes no cell, so the count must find one removed against none listed.
ord::clear
read_db $::env(COUNT_EDITED)
set block [ord::get_db_block]
set removed NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match claim_cell_* $name] || [string match spare_* $name] || ![string match INVx* [[$inst getMaster] getName]]} continue
    set removed $inst
    break
}
if {$removed eq "NULL"} {
    error "check: no inverter to remove"
}
set name [$removed getName]
odb::dbInst_destroy $removed
puts "check: removed $name"

write_db $::env(REMOVED_ODB)
puts "check: wrote $::env(REMOVED_ODB)"
