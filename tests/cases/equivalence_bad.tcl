# One gate of another function in a netlist

lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# Collect the cells with their pins
# Each cell stands on lines of its own, from its master and name to the closing ");".
set cells {}
set start -1
set index 0
foreach line $lines {
    if {$start < 0 && [regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
        set start $index
        set text ""
    }
    if {$start >= 0} {
        append text $line
        if {[string match {*);} [string trim $line]]} {
            set pins [dict create]
            foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $text] {
                dict set pins $pin [string trim $net]
            }
            lappend cells [list $name $master $start $pins]
            set start -1
        }
    }
    incr index
}
puts "equivalence: [llength $cells] cells in $source"

# Find the output ports' nets
set outputs {}
foreach line $lines {
    if {[regexp {^\s*output\s+\[(\d+):(\d+)\]\s+(\S+);} $line -> high low port]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend outputs "$port\[$bit\]"
        }
    } elseif {[regexp {^\s*output\s+(\S+);} $line -> port]} {
        lappend outputs $port
    }
}

# Index the cells by the net that each drives
set drivers [dict create]
foreach cell $cells {
    lassign $cell name master start pins
    foreach pin {Y QN} {
        if {[dict exists $pins $pin]} {
            dict set drivers [dict get $pins $pin] $cell
        }
    }
}

# Pick the first AND2 at the D pin of a register that drives an output port
# A register behind the port, through buffers and inverters alone, shows a wrong D value
# at the port one cycle later, so the checker can give a short trace. A gate deep in the
# pipeline took it past its budget with no answer.
set chosen ""
foreach port [lsort $outputs] {
    set net $port
    set register ""
    for {set step 0} {$step < 10 && [dict exists $drivers $net]} {incr step} {
        lassign [dict get $drivers $net] name master start pins
        if {[string match SDF* $master]} {
            set register [dict get $drivers $net]
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master] || ![dict exists $pins A]} break
        set net [dict get $pins A]
    }
    if {$register eq "" || ![dict exists [lindex $register 3] D]} continue
    set data [dict get [lindex $register 3] D]
    if {![dict exists $drivers $data]} continue
    lassign [dict get $drivers $data] name master start pins
    if {![regexp {^AND2(x\d+_ASAP7_75t_\w+)$} $master -> suffix] || [dict get $pins A] eq [dict get $pins B]} continue
    set chosen [dict get $drivers $data]
    puts "equivalence: register [lindex $register 0] drives port $port"
    break
}
if {$chosen eq ""} {
    error "equivalence: no AND2 drives a register behind an output port in $source"
}

# Make it an OR2 of the same drive and threshold
lassign $chosen name master start pins
set new_master OR2$suffix
set line [lindex $lines $start]
set column [string first $master $line]
lset lines $start [string replace $line $column [expr {$column + [string length $master] - 1}] $new_master]
puts "equivalence: $name changed from $master to $new_master (A [dict get $pins A], B [dict get $pins B], Y [dict get $pins Y])"

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "equivalence: wrote $target"
