set start_db build/flow/eco.odb
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db build/flow/final.odb
write_def build/flow/final.def
set physical {}
foreach flavour {L SL} {
    foreach cell {TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend physical ${cell}_ASAP7_75t_$flavour
    }
}
write_verilog -remove_cells $physical build/flow/final.v
write_sdc build/flow/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners take the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/final_ss.spef
file copy -force build/flow/final_ss.spef build/flow/final_ff.spef
foreach corner {ss ff} {
    read_spef -corner $corner build/flow/final_$corner.spef
}

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {ss ff} {
    puts "Corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > build/flow/final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > build/flow/final_hold_paths.txt
