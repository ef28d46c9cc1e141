# Functional ECO, credit bound behind a length mismatch

source eco/common.tcl
source eco/length_claim_cells.tcl
eco_load
set before [eco_timing before]

# Open the edit session
eco_freeze_clock_tree
remove_fillers
eco_snapshot
global_route -start_incremental
set block [ord::get_db_block]

# Find the control nets of the change
set credit_enable [claim_credit_enable]
set credit_hold [claim_credit_hold]
set valid_port [claim_port_signal s_axis_tvalid]
set last_port [claim_port_signal s_axis_tlast]
set ready_port [claim_output_signal s_axis_tready]
set end_valid_n [claim_qn u_ingress.end_valid]
set end_bad_n [claim_qn u_ingress.end_bad]
set expect_first_n [claim_qn u_ingress.expect_first]
puts "eco: credit enable [$credit_enable getName], credit hold [$credit_hold getName]"

# Set the credit to its bound after end_bad
# Bits that the bound clears lose the enable of their next value, and bits that it sets
# are ORed after the enable mux. The bound is 22 cycles.
set mismatch_end [claim_gate NOR2x1 A $end_valid_n B $end_bad_n]
set credit_update [claim_credit_update $credit_enable $credit_hold]
set credit_set [claim_gate AND2x2 A $mismatch_end B $credit_update]
set credit_keep [claim_gate OA21x2 A1 $end_valid_n A2 $end_bad_n B $credit_enable]
set credit_set_n [claim_gate NAND2x1 A $mismatch_end B $credit_enable]
set bound 22
for {set bit 0} {$bit < 13} {incr bit} {
    set mux [claim_enable_mux $bit]
    if {($bound >> $bit) & 1} {
        claim_insert_after "u_desc_queue.credit\[$bit\]" D OR2x2 B $credit_set
    } elseif {$mux ne ""} {
        claim_reconnect $mux A2 $credit_keep
        claim_reconnect $mux A3 $credit_keep
    } else {
        claim_insert_after "u_desc_queue.credit\[$bit\]" D AND2x2 B $credit_set_n
    }
}

# Read the inner length from the beat register
proc data {bit} { return [claim_true "u_ingress.write_data\[$bit\]"] }
proc data_n {bit} { return [claim_qn "u_ingress.write_data\[$bit\]"] }
set version_6 [claim_gate AND4x1 A [data_n 4] B [data 5] C [data 6] D [data_n 7]]
set version_6 [claim_gate BUFx4_ASAP7_75t_L A $version_6]
set version_6_n [claim_gate INVx3 A $version_6]

set total {}
set payload {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend total [data [expr {24 + $bit}]]
    lappend payload [data [expr {40 + $bit}]]
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend total [data [expr {16 + $bit}]]
    lappend payload [data [expr {32 + $bit}]]
}

# Add 40 to the IPv6 payload length
# The carries above bit 6 are wide ANDs, so that no ripple sets the pace.
set sum [lrange $payload 0 2]
lappend sum [data_n 43]
set carry_4 [lindex $payload 3]
lappend sum [claim_gate XOR2x1 A [lindex $payload 4] B $carry_4]
set carry_5 [claim_gate AND2x2 A [lindex $payload 4] B $carry_4]
lappend sum [claim_gate XNOR2x1 A [lindex $payload 5] B $carry_5]
set carry_6 [claim_gate OR2x2 A [lindex $payload 5] B $carry_5]
for {set bit 6} {$bit < 16} {incr bit} {
    set carry [claim_and [concat [list $carry_6] [lrange $payload 6 [expr {$bit - 1}]]]]
    lappend sum [claim_gate XOR2x1 A [lindex $payload $bit] B $carry]
}
lappend sum [claim_and [concat [list $carry_6] [lrange $payload 6 15]]]

# Select the expected byte count
set first_n [claim_qn u_ingress.in_first]
set first [claim_gate INVx3 A $first_n]
set first_n [claim_gate BUFx4_ASAP7_75t_L A $first_n]
set expected {}
for {set bit 0} {$bit < 17} {incr bit} {
    if {$bit < 16} {
        set field [claim_gate AO22x1 A1 [lindex $sum $bit] A2 $version_6 B1 [lindex $total $bit] B2 $version_6_n]
    } else {
        set field [claim_gate AND2x2 A [lindex $sum 16] B $version_6]
    }
    set held [claim_true "u_ingress.packet_inner\[$bit\]"]
    lappend expected [claim_gate AO22x1 A1 $field A2 $first B1 $held B2 $first_n]
}

# Compare the port's beat count with the expected beats
set count {}
set count_n {}
for {set bit 0} {$bit < 11} {incr bit} {
    lappend count [claim_true "u_ingress.beat_count\[$bit\]"]
    lappend count_n [claim_qn "u_ingress.beat_count\[$bit\]"]
}
lassign [claim_compare $count $count_n [lrange $expected 5 16]] greater equal

# Select the port's keep bit at the expected end
# The keep bits come late from the port, so the select is decoded first and the keep bits
# meet it in an AND-OR tree of three levels.
set port_keep {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend port_keep [claim_port_signal "s_axis_tkeep\[$bit\]"]
}
set keep_end [claim_select_late $port_keep [lrange $expected 0 4]]

# Compare a taken last beat with the expected count
set equal_later [claim_gate AND2x2 A $equal B $expect_first_n]
set greater_later [claim_gate AND2x2 A $greater B $expect_first_n]
set over_later [claim_gate AO21x2_ASAP7_75t_SL A1 $equal_later A2 $keep_end B $greater_later]
set handshake [claim_gate AND2x2_ASAP7_75t_SL A $valid_port B $ready_port]
set port_hold [claim_gate AND3x2_ASAP7_75t_SL A $over_later B $handshake C $last_port]

# Keep it for the cycle after
set claim_over [claim_register_new u_ingress.claim_over u_ingress.ready_q]
set claim_over_q [claim_gate INVx1 A [[$claim_over findITerm QN] getNet]]
claim_connect_d $claim_over [claim_gate AO22x1_ASAP7_75t_SL A1 $port_hold A2 $credit_update B1 $claim_over_q B2 $credit_hold]

# Compare a one-beat IPv4 packet's total length with its keep
proc in_keep {bit} { return [claim_true "u_ingress.write_keep\[$bit\]"] }
set version_4 [claim_gate NOR3x1 A [data 4] B [data 5] C [data 7]]
set version_4 [claim_gate AND2x2 A $version_4 B [data 6]]
set total_high [claim_gate OR4x1 A [data 16] B [data 17] C [data 18] D [data 19]]
set total_mid [claim_gate OR4x1 A [data 20] B [data 21] C [data 22] D [data 23]]
set total_low [claim_gate OR3x1 A [data 29] B [data 30] C [data 31]]
set total_small [claim_gate NOR3x1 A $total_high B $total_mid C $total_low]
set keep_all {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend keep_all [in_keep $bit]
}
set total_end [lmap bit {24 25 26 27 28} { data $bit }]
set in_short [claim_gate AND3x1 A $version_4 B $total_small C [claim_select $keep_all $total_end]]
set one_beat [claim_gate AND4x1 A [claim_true u_ingress.in_valid] B $first C [claim_true u_ingress.write_last] D $in_short]

# Hold the ready of first beats
set handshake_last [claim_gate AND2x2 A $handshake B $last_port]
set waiting_first [claim_gate NOR2x1 A $handshake B $expect_first_n]
set expect_first_next [claim_gate OR2x2 A $handshake_last B $waiting_first]
set held_before [claim_gate OR2x2 A $claim_over_q B $one_beat]
set later_hold [claim_gate AO21x1 A1 $held_before A2 $credit_update B $credit_set]
set later_hold [claim_gate AND2x2 A $later_hold B $expect_first_next]
set hold_n [claim_gate NOR2x1_ASAP7_75t_SL A $port_hold B $later_hold]
claim_insert_after u_ingress.ready_q D AND2x2_ASAP7_75t_SL B $hold_n

# Place the new cells beside the logic that they join
claim_place
puts "eco: [llength $::claim_cells] cells added, [llength $::claim_reconnected] pins reconnected"
claim_write_counts $eco_dir/counts.txt
claim_write_chains $::env(ECO_FROM)/scan_chains.txt $eco_dir/scan_chains.txt $claim_over

# Legalize and route the changed nets
eco_release_clock_tree
eco_legalize
eco_release_wires
global_route -end_incremental

set threads [ord::thread_count]
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
set_thread_count $threads

eco_save $before
