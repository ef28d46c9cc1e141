# Placed timing at one period

source flow/common.tcl
load_stage 5_detail_place
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set stem $flow_dir/timing_$core_period
puts "report: slow corner, $core_period ps, ideal clocks, placement parasitics"

# Write the paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $stem.rpt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $stem.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $stem.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.rpt
report_design_area >> $stem.rpt

# Count failing endpoints by unit
report_checks -path_delay max -group_path_count 1000000 -format end -slack_max 0 -digits 1 > $stem.ends
set failing {}
set ends [open $stem.ends]
foreach line [split [read $ends] \n] {
    if {[regexp {^(\S+)/\S+ .*VIOLATED} $line -> pin]} {
        set unit [expr {[string first . $pin] > 0 ? [lindex [split $pin .] 0] : "top"}]
        dict incr failing $unit
    }
}
close $ends

# Count cells by threshold flavour
set cells 0
set fast 0
set flops 0
set gates 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr fast }
    if {[string match SDF* [$master getName]]} { incr flops }
    if {[string match ICG* [$master getName]]} { incr gates }
}

# Write the summary
set summary [open $stem.txt w]
puts $summary "period_ps $core_period"
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_share %.3f" [expr {double($fast) / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "failing_endpoints [tcl::mathop::+ 0 {*}[dict values $failing]]"
dict for {unit count} $failing {
    puts $summary "failing_in_$unit $count"
}
close $summary
puts "report: [string map {\n {, }} [string trim [read [open $stem.txt]]]]"
