# Writes a copy of a routed DEF with the clock pin of one lane 0 capture flop moved onto the leaf net of another lane 0
# register. The wires stay as routed, so the flop is left beside its fence with an open on its clock pin.
lassign $argv input_file output_file

set victim {( u_lane_rx0.rise_data_q\[0\]$_DFF_P_ CLK )}
set host {\( u_lane_rx0\.sample_done_q\S* CLK \)}

set input [open $input_file]
set output [open $output_file w]
set removed 0
set added 0
while {[gets $input line] >= 0} {
    if {[string first u_lane_rx0. $line] >= 0} {
        if {[string first $victim $line] >= 0} {
            set line [string map [list "$victim " {} $victim {}] $line]
            incr removed
        }
        incr added [regsub -all $host $line "& $victim" line]
    }
    puts $output $line
}
close $input
close $output
if {$removed != 1 || $added != 1} {
    error "expected one capture clock pin and one host register, found $removed and $added"
}
puts "moved the clock pin of u_lane_rx0.rise_data_q\[0\] onto the leaf of u_lane_rx0.sample_done_q"
