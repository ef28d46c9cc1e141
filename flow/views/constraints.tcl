# Hand-off constraints of one mode

source flow/common.tcl
set ::clock_tree_built 1
set database_dir $::env(VIEWS_DATABASE)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# Load the slow corner with its extracted wires
# The port budgets count from the mean clock arrival at the registers, so the routed
# wires must be read before the constraints pick their reference register.
puts "stage: loading $database_dir/final.odb for $mode, $core_period ps"
read_kit_liberty ss
read_db $database_dir/final.odb
read_spef $views_dir/oakham_encap_ss.spef

# Write the mode as the timer reads it
read_sdc constraints/oakham_encap_$mode.sdc
set sdc_file $views_dir/oakham_encap_$mode.sdc
write_sdc -digits 4 $sdc_file
puts "stage: wrote $sdc_file"
