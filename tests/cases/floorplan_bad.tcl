# Placement that breaks the floorplan targets

read_db $::env(FLOW_DIR)/5_detail_place.odb
set block [ord::get_db_block]

# Turn one key RAM by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        puts "check: turned [$inst getName]"
        break
    }
}

# Cut one scan chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "check: cut the chain at [$inst getName]"
        break
    }
}

write_db $::env(FLOW_DIR)/bad/bad.odb
