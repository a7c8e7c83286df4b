# Writes a copy of a handed-off functional SDC with the late input budget of hsel raised from 1000 to 1100 ps, as a
# hand edit of the file would leave it.
lassign $argv input_file output_file

set input [open $input_file]
set text [read $input]
close $input
set pattern {^set_input_delay 1000\.0000 (-clock \[get_clocks \{hclk\}\] .*-max .*\[get_ports \{hsel\}\])$}
set raised [regsub -all -line $pattern $text {set_input_delay 1100.0000 \1} text]
if {$raised != 1} {
    error "$raised late hsel budgets of 1000 ps found in $input_file, not 1"
}
set output [open $output_file w]
puts -nonewline $output $text
close $output
puts "raised the late hsel budget to 1100 ps"
