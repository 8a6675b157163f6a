set corner $::env(VIEW_CORNER)
set corners [list $corner]
set start_db build/flow/final.odb
set sdc_file build/views/sdc/func.sdc
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef build/flow/final_$corner.spef

# TIMING VIEW
write_timing_model -library_name aeq_$corner -cell_name aeq build/views/aeq_$corner.lib

# ABSTRACT
# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers build/views/aeq.lef
}
