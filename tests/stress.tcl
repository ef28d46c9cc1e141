#!/usr/bin/env tclsh
# Full-rate stress runs

# Settings
array set setting {
  bench ""
  runs 2000
  packets 300
  jobs 5
  seed 1
  out build/stress
  label ""
}
foreach {name value} $argv {
  set key [string trimleft $name -]
  if {![info exists setting($key)]} {
    puts stderr "stress: unknown option $name (--bench --runs --packets --jobs --seed --out --label)"
    exit 2
  }
  set setting($key) $value
}
if {$setting(bench) eq "" || ![file executable $setting(bench)]} {
  puts stderr "stress: no bench binary at '$setting(bench)'"
  exit 2
}

# Random numbers of one run, drawn from its seed
proc random_int {low high} {
  return [expr {$low + int(rand() * ($high - $low + 1))}]
}

proc chance {percent} {
  return [expr {rand() * 100.0 < $percent}]
}

proc pick {items} {
  return [lindex $items [random_int 0 [expr {[llength $items] - 1}]]]
}

# Destinations: a forwarding path, an oversize path or a miss, for an N-byte header
proc destination {is_v6 kind header_length} {
  if {!$is_v6} {
    switch $kind {
      forward {return [list 10 0 $header_length 1]}
      oversize {return [list 10 1 $header_length 1]}
      default {return {10 99 0 1}}
    }
  }
  switch $kind {
    forward {return [concat {0x20 0x01 0x0d 0xb8} [lrepeat 11 0] $header_length]}
    oversize {return [concat {0x20 0x01 0x0d 0xb8 0 1} [lrepeat 9 0] $header_length]}
    default {return [concat {0x20 0x01 0x0d 0xb8} [lrepeat 12 0x99]]}
  }
}

# TCP header of a SYN with NOPs ahead of its MSS option
proc tcp_syn {nops mss flags} {
  set options [concat [lrepeat $nops 1] [list 2 4 [expr {$mss >> 8}] [expr {$mss & 255}]]]
  while {[llength $options] % 4} {
    lappend options 1
  }
  set offset [expr {5 + [llength $options] / 4}]
  return [concat [list 0x30 0x39 0x01 0xbb 0 0 0 1 0 0 0 0 [expr {$offset << 4}] $flags 0xff 0xff 0x12 0x34 0 0] $options]
}

# IP header for a stream of the given length, which is also the inner length
proc ip_header {is_v6 length protocol address ihl} {
  if {$is_v6} {
    set payload [expr {$length - 40}]
    return [concat [list 0x60 0 0 0 [expr {$payload >> 8}] [expr {$payload & 255}] $protocol 64] \
                   {0x20 0x01 0x0d 0xb8 0 0xaa} [lrepeat 10 0] $address]
  }
  set header [concat [list [expr {0x40 | $ihl}] 0 [expr {$length >> 8}] [expr {$length & 255}] 0x12 0x34 0 0 64 \
                           $protocol 0 0 198 51 100 7] $address]
  return [concat $header [lrepeat [expr {4 * $ihl - 20}] 1]]
}

# One replay line: idle cycles, length, VRF, header field and bytes
# The header field is the header length of a forwarded packet, 0 for a miss and minus
# the header length for a packet on an oversize path.
proc packet_line {forward_lengths oversize_lengths} {
  set is_v6 [chance 35]
  set lowest [expr {$is_v6 ? 40 : 20}]

  # Choose the destination
  set draw [random_int 0 99]
  if {$draw < 20} {
    set kind miss
    set header_length 0
    set field 0
  } elseif {$draw < 24} {
    set kind oversize
    set header_length [pick $oversize_lengths]
    set field [expr {-$header_length}]
  } else {
    set kind forward
    set header_length [expr {[chance 40] ? 36 : [pick $forward_lengths]}]
    set field $header_length
  }

  # Choose the length, many of them 31 to 97 bytes and few over 200
  set draw [random_int 0 99]
  if {$kind eq "oversize"} {
    set length [random_int [expr {max($lowest, 257 - 16 - $header_length)}] 600]
  } elseif {$draw < 15} {
    set length [random_int $lowest [expr {$lowest + ($is_v6 ? 8 : 10)}]]
  } elseif {$draw < 45} {
    set length [pick {31 32 33 63 64 65 96 97}]
  } elseif {$draw < 75} {
    set length [random_int 31 97]
  } elseif {$draw < 95} {
    set length [random_int 98 200]
  } else {
    set length [random_int 201 600]
  }
  set length [expr {max($length, $lowest)}]

  # Make a fifth of them SYNs with options, some behind IPv4 options
  set tcp {}
  set ihl 5
  set protocol 17
  if {$length >= $lowest + 24 && [chance 20]} {
    set protocol 6
    set tcp [tcp_syn [random_int 0 30] [random_int 500 9000] [expr {[chance 50] ? 0x02 : 0x12}]]
    if {!$is_v6 && [chance 30]} {
      set ihl [random_int 6 15]
    }
  }
  set header [ip_header $is_v6 0 $protocol [destination $is_v6 $kind $header_length] $ihl]
  set length [expr {max($length, [llength $header] + [llength $tcp])}]
  set bytes [concat [ip_header $is_v6 $length $protocol [destination $is_v6 $kind $header_length] $ihl] $tcp]
  while {[llength $bytes] < $length} {
    lappend bytes [random_int 0 255]
  }

  set hex ""
  foreach byte $bytes {
    append hex [format %02x $byte]
  }
  return "0 $length 14bc $field $hex"
}

# Write the replay file of one seed
proc write_case {path seed packets} {
  expr {srand($seed)}
  set lengths {}
  for {set n 10} {$n < 36} {incr n} {
    lappend lengths $n
  }
  set forward_lengths {36}
  while {[llength $forward_lengths] < 6} {
    set n [pick $lengths]
    if {$n ni $forward_lengths} {
      lappend forward_lengths $n
    }
  }
  set oversize_lengths [list [pick $lengths] 36]

  set file [open $path w]
  puts $file "# Stress run, seed $seed: $packets packets back to back, forwarding headers $forward_lengths,"
  puts $file "# oversize paths on headers $oversize_lengths"
  for {set i 0} {$i < $packets} {incr i} {
    puts $file [packet_line $forward_lengths $oversize_lengths]
  }
  close $file
}

# Read the figures of one run from its log
proc read_result {seed log_path status} {
  set result [dict create seed $seed verdict none late 0 offers_failed 0 offers_checked 0 worst 0 \
                          beats_rate 0.0 packets_rate 0.0 reason ""]
  set file [open $log_path r]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^(\d+) packets over the latency limit} $line -> late]} {
      dict set result late $late
    } elseif {[regexp {^(\d+) admission offers checked, (\d+) failed} $line -> checked failed]} {
      dict set result offers_checked $checked
      dict set result offers_failed $failed
    } elseif {[regexp {^worst latency (\d+) cycles} $line -> worst]} {
      dict set result worst $worst
    } elseif {[regexp {^egress rate: .* ([0-9.]+) beats and ([0-9.]+) packets per 1,000 cycles} $line -> beats packets]} {
      dict set result beats_rate $beats
      dict set result packets_rate $packets
    } elseif {[regexp {^BENCH PASS} $line]} {
      dict set result verdict pass
    } elseif {[regexp {^BENCH FAIL (.*)$} $line -> reason]} {
      dict set result verdict fail
      dict set result reason $reason
    }
  }

  # Name the cause of a failed run
  if {[dict get $result verdict] eq "fail"} {
    if {[dict get $result offers_failed] > 0 || [dict get $result late] > 0} {
      dict set result verdict limit
    } else {
      dict set result verdict other
    }
  } elseif {[dict get $result verdict] eq "pass" && $status != 0} {
    dict set result verdict other
    dict set result reason "exit status $status after BENCH PASS"
  } elseif {[dict get $result verdict] eq "none"} {
    dict set result reason "no BENCH line, exit status $status"
  }
  return $result
}

# Start one run, its output copied into its log
proc start_run {seed} {
  global setting running
  set case_path [file join $setting(out) cases s$seed.txt]
  set log_path [file join $setting(out) logs s$seed.log]
  write_case $case_path $seed $setting(packets)
  set log [open $log_path w]
  set channel [open [list | $setting(bench) +test=drop_run +replay=$case_path +seed=$seed +period_ns=0.98 2>@1] r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list finish_run $channel $log $seed $log_path]
  incr running
}

# Collect a finished run and start the next
proc finish_run {channel log seed log_path} {
  global setting running next_seed last_seed results done started_at
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  set result [read_result $seed $log_path $status]
  lappend results $result
  incr running -1
  incr done

  # Report progress, and every run that did not pass at once
  if {[dict get $result verdict] ne "pass"} {
    puts [format "stress: seed %d, %s, %d packets late, %d offers late: %s" $seed \
            [dict get {limit "limit missed" other failed none "no result"} [dict get $result verdict]] \
            [dict get $result late] [dict get $result offers_failed] [dict get $result reason]]
  }
  if {$done % 50 == 0 || $done == $setting(runs)} {
    set misses 0
    foreach item $results {
      if {[dict get $item verdict] ne "pass"} {
        incr misses
      }
    }
    puts [format "stress: %d of %d runs done, %d not passed, %d s" $done $setting(runs) $misses \
            [expr {[clock seconds] - $started_at}]]
  }
  if {$next_seed <= $last_seed} {
    start_run $next_seed
    incr next_seed
  }
  if {$running == 0} {
    set ::finished 1
  }
}

# Run every seed, at most jobs at a time
file mkdir [file join $setting(out) cases] [file join $setting(out) logs]
set running 0
set done 0
set results {}
set started_at [clock seconds]
set next_seed $setting(seed)
set last_seed [expr {$setting(seed) + $setting(runs) - 1}]
puts "stress: $setting(runs) runs of $setting(packets) packets, seeds $next_seed to $last_seed, $setting(jobs) jobs"
while {$running < $setting(jobs) && $next_seed <= $last_seed} {
  start_run $next_seed
  incr next_seed
}
vwait finished

# Sum up
set results [lsort -integer -index 1 $results]
set count [llength $results]
set late_runs 0
set late_total 0
set offer_runs 0
set offers_failed_total 0
set offers_checked_total 0
set other_runs 0
set beats_sum 0.0
set packets_sum 0.0
set beats_low {}
set packets_low {}
foreach result $results {
  set seed [dict get $result seed]
  set beats [dict get $result beats_rate]
  set packets [dict get $result packets_rate]
  if {[dict get $result late] > 0} {
    incr late_runs
    incr late_total [dict get $result late]
  }
  if {[dict get $result offers_failed] > 0} {
    incr offer_runs
  }
  incr offers_failed_total [dict get $result offers_failed]
  incr offers_checked_total [dict get $result offers_checked]
  if {[dict get $result verdict] in {other none}} {
    incr other_runs
  }
  set beats_sum [expr {$beats_sum + $beats}]
  set packets_sum [expr {$packets_sum + $packets}]
  if {$beats_low eq "" || $beats < [lindex $beats_low 0]} {
    set beats_low [list $beats $seed]
  }
  if {$packets_low eq "" || $packets < [lindex $packets_low 0]} {
    set packets_low [list $packets $seed]
  }
}

# Write the summary, one line a run and the totals
set summary_path [file join $setting(out) summary.txt]
set file [open $summary_path w]
puts $file "Stress runs $setting(label)"
puts $file "bench: $setting(bench)"
puts $file "$count runs of $setting(packets) packets, seeds $setting(seed) to $last_seed, $setting(jobs) jobs,\
            [expr {[clock seconds] - $started_at}] s"
puts $file ""
puts $file [format "%-8s %-7s %5s %6s %8s %6s %9s %9s  %s" seed result late offers checked worst beats/kc pkts/kc reason]
foreach result $results {
  dict with result {
    puts $file [format "%-8d %-7s %5d %6d %8d %6d %9.1f %9.1f  %s" $seed $verdict $late $offers_failed \
                  $offers_checked $worst $beats_rate $packets_rate $reason]
  }
}
puts $file ""
puts $file "runs: $count"
puts $file "runs with latency misses: $late_runs ($late_total packets over the limit)"
puts $file "runs with invariant failures: $offer_runs ($offers_failed_total of $offers_checked_total offers checked)"
puts $file "runs failed otherwise or without a result: $other_runs"
if {$count > 0} {
  puts $file [format "egress beats per 1,000 cycles: mean %.1f, minimum %.1f (seed %d)" \
                [expr {$beats_sum / $count}] {*}$beats_low]
  puts $file [format "egress packets per 1,000 cycles: mean %.1f, minimum %.1f (seed %d)" \
                [expr {$packets_sum / $count}] {*}$packets_low]
}
close $file

set file [open $summary_path r]
set text [read $file]
close $file
puts [join [lrange [split [string trimright $text] "\n"] end-5 end] "\n"]
puts "stress: summary in $summary_path"
exit [expr {$late_runs + $offer_runs + $other_runs > 0}]
