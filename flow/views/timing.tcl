# Hand-off timing views at one corner

source flow/common.tcl
set ::clock_tree_built 1
set database_dir $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Load one corner alone
# With several corners in one session, the fast model takes the slow clock-to-output,
# so every corner is written by a session of its own.
puts "stage: loading $database_dir/final.odb at $corner, $core_period ps"
read_kit_liberty $corner
read_db $database_dir/final.odb

# Read the functional constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, so a copy
# of the SDC without its set_driving_cell lines is written beside the logs and read.
set model_sdc $views_dir/work/model_$corner.sdc
set channel [open constraints/oakham_encap_func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $channel $line
}
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
# The kit's rules hold a single model, so every corner's SPEF has the same RC and only
# the cells change between corners.
set spef_file $views_dir/oakham_encap_$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
puts "stage: wrote $spef_file"
puts [format "stage: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing model
# The model is of the functional mode, in which scan_en holds the scan outputs low, so
# they have no arcs.
set liberty_file $views_dir/oakham_encap_$corner.lib
write_timing_model -library_name oakham_encap_$corner $liberty_file
puts "stage: wrote $liberty_file"
