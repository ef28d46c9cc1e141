# Resized cells over the touch budget

source flow/settings.tcl
read_db $::env(COUNT_BASE)
set block [ord::get_db_block]

# Collect the drives of each function and flavour
set drives [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> function drive flavour]} {
            dict lappend drives $function/$flavour $master
        }
    }
}

# Resize 6% of the logic cells to another drive of the same function
set cells [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> function drive flavour]} continue
    foreach pattern [concat $tap_master $filler_masters] {
        if {[string match $pattern [$master getName]]} {
            set master NULL
            break
        }
    }
    if {$master eq "NULL" || [string match spare_* [$inst getName]]} continue
    set inst
}]
set needed [expr {int(0.06 * [llength $cells])}]
set resized 0
foreach inst $cells {
    if {$resized >= $needed} break
    set master [$inst getMaster]
    regexp {^(.+?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> function drive flavour
    foreach other [dict get $drives $function/$flavour] {
        if {$other ne $master} {
            $inst swapMaster $other
            incr resized
            break
        }
    }
}
puts "check: resized $resized of [llength $cells] cells"
write_db $::env(BAD_ODB)
puts "check: wrote $::env(BAD_ODB)"

# Resize one spare cell of a fresh copy
# The rounds must leave every spare alone, so one touched spare fails the count.
ord::clear
read_db $::env(COUNT_BASE)
set block [ord::get_db_block]
set spare [$block findInst spare_g001_nand2_0]
if {$spare eq "NULL"} {
    error "check: no spare NAND2 to resize"
}
$spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_SL]
puts "check: resized [$spare getName] to NAND2x2_ASAP7_75t_SL"
write_db $::env(SPARE_ODB)
puts "check: wrote $::env(SPARE_ODB)"
