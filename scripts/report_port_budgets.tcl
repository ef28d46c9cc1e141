# Port budget report

source scripts/report_common.tcl

# Read the routed database at the slow corner
report_open_timing final {ss} $flow_dir/final.spef
report_line [format "share of each port budget used in final at ss, %.0f ps, routed parasitics, in ps" $core_period]

# List the ports of an interface in one direction, without its clock and reset
proc interface_ports {pattern direction} {
    set ports {}
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] in {s_axil_aclk s_axil_aresetn}} continue
        if {[get_property $port direction] eq $direction} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        error "report: no $direction port matches $pattern"
    }
    return $ports
}

# Give each interface the part of the period that its budget leaves to the block
set lite_period [expr {2 * $core_period}]
set interfaces [list \
    {ingress in} s_axis_* input [expr {0.60 * $core_period}] \
    {ingress out} s_axis_* output [expr {0.60 * $core_period}] \
    {egress in} m_axis_* input [expr {0.55 * $core_period}] \
    {egress out} m_axis_* output [expr {0.55 * $core_period}] \
    {ICMP in} icmp_axis_* input [expr {0.50 * $core_period}] \
    {ICMP out} icmp_axis_* output [expr {0.50 * $core_period}] \
    {AXI4-Lite in} s_axil_* input [expr {0.45 * $lite_period}] \
    {AXI4-Lite out} s_axil_* output [expr {0.45 * $lite_period}]]

# Find the worst path of each interface
set rows [list {ports left used share slack start end}]
foreach {name pattern direction left} $interfaces {
    set ports [interface_ports $pattern $direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        error "report: no timed path at the $name ports"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set used [expr {$left - $slack}]
    lappend rows [list $name [format %.1f $left] [format %.1f $used] [format %.1f%% [expr {100.0 * $used / $left}]] \
        [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_table $rows

report_finish port_budgets.txt
