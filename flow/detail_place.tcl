# Repair and detailed placement

source flow/common.tcl
load_stage 4_global_place
set_routing_layers -signal $signal_layers

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
puts "repair: design repaired"

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}
puts "place: detailed placement legal"

save_stage 5_detail_place
write_verilog $flow_dir/5_detail_place.v
