# Netlist copy without scan outputs

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Drop the port from the header, its declaration and its assignments; cell pins on it drive a wire of their own
set text [regsub {,\s*scan_out\s*(?=[,)])} $text ""]
set text [regsub -line {^\s*output\s+\[7:0\]\s+scan_out\s*;\n} $text " wire \[7:0\] dropped_chain_end;\n"]
set text [regsub -all -line {^\s*assign\s+scan_out\[\d+\]\s*=.*;\n} $text ""]
set text [regsub -all {\.(\w+)\(scan_out\[(\d+)\]\)} $text {.\1(dropped_chain_end[\2])}]
if {[string match {*scan_out*} $text]} {
  error "scan_out is still named in $target"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "Wrote $target without scan_out"
