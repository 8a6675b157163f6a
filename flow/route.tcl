set start_db build/flow/global_route.odb
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their metal and no spacing fault is left between them and the wires.
set fill {}
foreach flavour $fill_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc build/flow/route_drc.rpt -droute_end_iter 64 -verbose 1

# REPORTS
report_wire_length -summary
write_db build/flow/route.odb
write_def build/flow/route.def
