set mode $::env(VIEW_MODE)
set start_db build/flow/final.odb
set sdc_file constraints/$mode.sdc
source flow/setup.tcl

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner build/flow/final_$corner.spef
}

# CONSTRAINTS
# The mode's constraints as the routed block is timed, with propagated clocks, in one file without sourced parts. They
# are read again once the tree and the parasitics of both corners are in, so that every port delay counts from the
# register at the mean clock arrival, as sign-off counts it.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set view build/views/aeq_$mode.sdc
write_sdc $view

# DRIVING CELLS
# With two corners loaded the writer names the slow library on every driving cell, which a session of the fast corner
# alone cannot read. The name is taken out again, as the constraints give it.
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
