# Copy of a netlist with output ports made inner wires, for eqcheck
lassign $argv source target
set ports [lrange $argv 2 end]
set in [open $source]
set text [read $in]
close $in

# The module header ends at the first semicolon.
set end [string first ";" $text]
set header [string range $text 0 $end]
foreach port $ports {
  regsub -all "\[ \t\n\]*\\m$port\\M\[ \t\n\]*,|,\[ \t\n\]*\\m$port\\M(\[ \t\n\]*\\))" $header {\1} header
  regsub -all "output(\[^;\]*)\\m$port\\M\[ \t\]*;" $text "wire\\1$port;" text
}
set text $header[string range $text [expr {$end + 1}] end]

set out [open $target w]
puts -nonewline $out $text
close $out
