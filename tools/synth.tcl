# oakham_encap synthesis

set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ways [expr {[info exists ::env(WAYS)] ? $::env(WAYS) : 4}]
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 943}]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
puts "synth: WAYS=$ways, core period $core_period ps, output in $out_dir"

# Read the slow corner, LVT first so that its units lead
foreach flavour {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Read RVT for the port driver and the clock gate cell alone
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin and weak cells
# DFFHQx4 has Q and no scan version, so every register must map to DFFHQN, which the
# scan swap turns into SDFH after the floorplan.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Hold the register set to the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for a count by unit
# The count by unit comes from a run of its own, since kept borders stop optimisation
# across units and change the total a little.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy ingress_parser lookup_hash lookup_way hit_select context_table descriptor_queue \
        connection_table header_builder payload_buffer mss_editor payload_aligner egress_output icmp_builder \
        table_access axil_regs
}

# Read the design
read_rtl -top oakham_encap -parameter WAYS=$ways -define SYNTHESIS -arrays registers {*}[split [string trim $::env(RTL_FILES)]]
link_design

# Keep the clock gates that the wrappers instantiate
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Constraints at the layout period
read_sdc -read_dir /opt/signoff constraints/oakham_encap_func.sdc

# The RTL passes scan_in straight to scan_out until the chains are stitched in layout,
# so that wire is left untimed here to keep it from setting the pace of the core clock.
set_false_path -from [get_ports scan_in*] -to [get_ports scan_out*]

# Synthesize
puts "synth: building"
synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist $out_dir/oakham_encap.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_cell_usage -flat > $out_dir/cells.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
puts "synth: netlist $out_dir/oakham_encap.v, reference $out_dir/reference.v"
