set mode $::env(VIEW_MODE)
set corners ss
set start_db build/flow/final.odb
set sdc_file constraints/$mode.sdc
source flow/setup.tcl

# CONSTRAINTS
# The mode's constraints as the routed block is timed, with propagated clocks, in one file without sourced parts.
set_propagated_clock [all_clocks]
write_sdc build/views/aeq_$mode.sdc
