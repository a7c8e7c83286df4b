# Writes a copy of a placed or routed DEF with every logic cell swapped to its SLVT twin, which has the same footprint.
lassign $argv input_file output_file

set input [open $input_file]
set output [open $output_file w]
set swapped 0
while {[gets $input line] >= 0} {
    if {[regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_(?:R|L)( .*)$} $line -> head cell tail] &&
        ![regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $cell]} {
        set line "$head${cell}_ASAP7_75t_SL$tail"
        incr swapped
    }
    puts $output $line
    if {[string match "END COMPONENTS*" $line]} break
}
fcopy $input $output
close $input
close $output
if {$swapped == 0} {
    error "no logic cell found in $input_file"
}
puts "swapped $swapped logic cells to SLVT"
