# Constraints of one mode of a routed level, written out for integration

source flow/load.tcl
set mode $::env(MODE)
read_corner_libraries
read_db $::env(INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}

# Constraints on the built tree
# The SDC is read as sign-off reads it in this mode, and the timer writes
# it back resolved: the mode's branches taken, the loops unrolled and each
# port budget's reference register named. The file then needs neither the
# sign-off helper nor any variable of ours.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_constraints extracted
set_propagated_clock [all_clocks]

set written $::env(OUTPUT).written
write_sdc -no_timestamp $written
set input [open $written]
set text [read $input]
close $input
file delete $written

# The timer names the slow library in each driving cell. The name is
# dropped, so that the file also reads with the typical or fast cells.
set text [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell }]

set output [open $::env(OUTPUT) w]
puts $output "# $design constraints, $mode mode, from constraints/$design.sdc on the routed database"
puts $output "# Times in ps, capacitances in fF"
puts -nonewline $output $text
close $output
puts "$design $mode: [llength [all_clocks]] clocks, [string length $text] characters"
