# Detailed routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_global_route 1 $flow_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks
detailed_route -output_drc $flow_dir/8_detail_route_drc.rpt -verbose 1
puts "route: detailed route done"

# Check antennas
# The kit's technology LEF states no antenna rules, so this check finds nothing by
# construction and no diode is inserted.
check_antennas -report_file $flow_dir/8_antenna.rpt
puts "route: antenna check done"

save_stage 8_detail_route
