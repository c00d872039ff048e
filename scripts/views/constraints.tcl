source [file dirname [info script]]/load.tcl

# The port budgets count from the register nearest the mean clock arrival, at
# every corner loaded here, and are written out with that register's pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_sdc -digits 6 $::env(VIEWS_OUT)

# Driving cells are written with the slow library's name. That name is taken
# out, so the cell resolves in whichever corner's library the reader loads.
set file [open $::env(VIEWS_OUT)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if { $count == 0 } {
  error "constraints: no set_driving_cell with a library in $::env(VIEWS_OUT)"
}
set file [open $::env(VIEWS_OUT) w]
puts -nonewline $file $text
close $file
puts "constraints: $count driving cells without a library name"
