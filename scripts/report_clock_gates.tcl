# Clock gates and stall loads

# Default the settings that the common procedures read
foreach {name value} {FLOW_HOME /opt/orfs/flow FLOW_DIR build/flow CORE_PERIOD 943} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source flow/common.tcl

# Load the synthesized netlist
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/oakham_encap.v"}]
puts "report: reading $netlist at $core_period ps, slow corner, no placement"
read_kit_lef
read_kit_liberty
read_verilog $netlist
link_design oakham_encap
read_constraints 0

# Find the stall register
set stall [get_cells -quiet {u_egress.stall$*}]
if {[llength $stall] != 1 || ![string match DFF* [get_property $stall ref_name]]} {
    puts "report: FAIL, no single stall register in u_egress"
    exit 1
}
puts "report: stall register [get_full_name $stall]"

# Collect the flops
set flops [get_cells -quiet [all_registers -edge_triggered -cells] -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set flop_count [llength $flops]
if {!$flop_count} {
    puts "report: FAIL, the netlist has no flops"
    exit 1
}
set flop_names [dict create]
foreach flop $flops {
    dict set flop_names [get_full_name $flop] 1
}
set cell_count [llength [get_cells *]]
puts "report: $flop_count flops among $cell_count cells"

# Follow a net through buffers and inverters, returning the other load pins
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
                lappend nets [get_nets -of_objects $output]
            } else {
                lappend loads $pin
            }
        }
    }
    return $loads
}

# Name the unit of a cell
proc unit_of {name} {
    regsub {^g_way\[[0-9]+\]\.} $name {} name
    lindex [split $name .] 0
}

# Count the flops behind each gate
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gated [dict create]
set units [dict create]
foreach gate $gates {
    set gate_name [get_full_name $gate]
    set unit [unit_of $gate_name]
    dict incr units $unit
    set output [get_pins -of_objects $gate -filter "direction == output"]
    foreach pin [loads_through_buffers [get_nets -of_objects $output]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flop_names $name]} {
            dict set gated $name $gate_name
        }
    }
}
set gated_count [dict size $gated]
puts "report: [llength $gates] clock gates drive $gated_count flops"

# List the direct loads of the stall
set stall_output [get_pins -of_objects $stall -filter "direction == output"]
set stall_pins [loads_through_buffers [get_nets -of_objects $stall_output]]
puts "report: the stall net and its buffers drive [llength $stall_pins] pins"

# Find the flops that hold on the stall
# A flop holds on the stall where both the stall register and its own output reach
# its D pin, which is the shape of an enable mux or of a counter that the stall pauses.
set endpoints [get_fanout -from $stall_output -endpoints_only -flat]
puts "report: the stall reaches [llength $endpoints] endpoints, checking each D pin for a hold loop"
set held [dict create]
set checked 0
foreach pin $endpoints {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![dict exists $flop_names [get_full_name $cell]]} continue
    set name [get_full_name $cell]
    set sources [lmap source [get_fanin -to $pin -startpoints_only -only_cells -flat] {get_full_name $source}]
    if {[lsearch -exact $sources $name] >= 0} {
        dict set held $name 1
    }
    incr checked
    if {$checked % 2000 == 0} {
        puts "report: $checked flops checked"
    }
}
set held_count [dict size $held]
puts "report: $held_count flops hold on a stall-driven enable"

# Sum by unit
set unit_gated [dict create]
set unit_held [dict create]
dict for {name gate} $gated {
    dict incr unit_gated [unit_of $name]
}
dict for {name value} $held {
    dict incr unit_held [unit_of $name]
}
puts [format "report: %-18s %6s %12s %19s" unit gates gated_flops stall_enable_flops]
foreach unit [lsort -unique [concat [dict keys $units] [dict keys $unit_gated] [dict keys $unit_held]]] {
    set row [list $unit]
    foreach counts [list $units $unit_gated $unit_held] {
        lappend row [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
    }
    puts [format "report: %-18s %6s %12s %19s" {*}$row]
}

# Time the stall to the gate enables
set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
set enable_slack "none"
if {[llength $enables]} {
    set paths [find_timing_paths -from $stall -to $enables -path_delay max]
    if {[llength $paths]} {
        set enable_slack [format %.1f [get_property [lindex $paths 0] slack]]
        report_checks -from $stall -to $enables -path_delay max -digits 1 -format full
    }
}
puts "report: worst slack from the stall to a gate enable $enable_slack ps at $core_period ps, slow corner, ideal clocks and no wires"

# Summarize
puts "report: summary"
puts "report:   clock gates             [llength $gates]"
puts "report:   flops behind gates      $gated_count"
puts "report:   stall loads on enables  $held_count"
puts "report:   flops                   $flop_count"
puts "report:   cells                   $cell_count"
puts "report:   stall to enable slack   $enable_slack ps"
