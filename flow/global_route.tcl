set start_db build/flow/clock.odb
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# A quarter of each layer is held back for what detailed routing needs around pins and vias. The route stops with an error on overflow.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file build/flow/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# As after the tree, scan_en is left free so that hold on the scan paths is repaired too.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {$setup_repair_slvt} {
    allow_slvt
    repair_timing -setup {*}$setup_repair_options
    set_dont_use *_SL
    repair_timing -hold -hold_margin 15
} else {
    repair_timing -setup -hold -hold_margin 15
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > build/flow/global_route_paths.txt

write_db build/flow/global_route.odb
