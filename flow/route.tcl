set start_db build/flow/global_route.odb
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their metal and no spacing fault is left between them and the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc build/flow/route_drc.rpt -droute_end_iter 64 -verbose 1

# REPORTS
report_wire_length -summary
write_db build/flow/route.odb
write_def build/flow/route.def
