# Scan outputs off a netlist copy

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Drop the port from the header and keep its bits as a wire
regsub {,\s*scan_out\)} $text ")" text
regsub {\s*scan_out,} $text "" text
regsub {output \[15:0\] scan_out;} $text {wire [15:0] scan_out;} text

set file [open $target w]
puts -nonewline $file $text
close $file
puts "equivalence: scan_out taken off $target"
