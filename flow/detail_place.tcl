# Repair and detailed placement

source flow/common.tcl
load_stage 4_global_place
set_routing_layers -signal $signal_layers

# Keep the scan enable tree
# Setup repair would take out its buffers, which carry no late path, and join their
# loads into branches far wider than the tree was built for.
set_dont_touch [get_cells scan_en_tree_*]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports

# Buffer the scan ports too
# The functional mode holds the scan inputs constant, and the port buffering skips
# ports under case analysis.
foreach port [get_ports {scan_in* scan_out*}] {
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $scan_port_buffer \
        -buffer_name scan_port_buffer -net_name scan_port_net
}
repair_design
puts "repair: design repaired"

# Repair setup at the layout period
# Pins are not swapped and cones are not rebuilt, so that the placed netlist stays close
# to the synthesized one for the equivalence proof.
repair_timing -setup -skip_pin_swap
puts [format "repair: setup repaired, worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "placement is not legal: $message"
}
puts "place: detailed placement legal"

save_stage 5_detail_place
write_verilog $flow_dir/5_detail_place.v
