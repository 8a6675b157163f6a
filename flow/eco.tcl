set start_db build/flow/route.odb
source flow/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same file.
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef build/flow/${name}_ss.spef
    file copy -force build/flow/${name}_ss.spef build/flow/${name}_ff.spef
    foreach corner {ss ff} {
        read_spef -corner $corner build/flow/${name}_$corner.spef
    }
}

# Setup and hold at each corner, with scan_en free so that the shift paths count for hold too.
proc timing_summary {} {
    unset_case_analysis [get_ports scan_en]
    set summary {}
    foreach corner {ss ff} {
        dict set summary setup_$corner [sta::worst_slack -max -corner $corner]
        dict set summary hold_$corner [sta::worst_slack -min -corner $corner]
    }
    dict set summary slew [sta::max_slew_violation_count]
    dict set summary capacitance [sta::max_capacitance_violation_count]
    dict set summary fanout [sta::max_fanout_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $summary
}

proc print_summary {label summary} {
    puts [format "ECO %s: setup %.1f ps SS, %.1f ps FF; hold %.1f ps SS, %.1f ps FF; %d slew, %d capacitance, %d fanout violations" \
        $label [dict get $summary setup_ss] [dict get $summary setup_ff] [dict get $summary hold_ss] [dict get $summary hold_ff] \
        [dict get $summary slew] [dict get $summary capacitance] [dict get $summary fanout]]
}

proc violates {summary} {
    foreach key {setup_ss setup_ff hold_ss hold_ff} {
        if {[dict get $summary $key] < 0} {
            return 1
        }
    }
    return [expr {[dict get $summary slew] + [dict get $summary capacitance] + [dict get $summary fanout] > 0}]
}

extract_corners eco_start
set before [timing_summary]
print_summary "on the routed database" $before

# NOTHING TO DO
if {![violates $before]} {
    puts "ECO: nothing violates, so the routed database is kept as it is"
    file copy -force build/flow/route.odb build/flow/eco.odb
    file mtime build/flow/eco.odb [clock seconds]
    exit
}

# EDITS
# Setup repair may take SLVT, and only on the paths that still fail. Hold and electrical repair keep to LVT, and hold
# comes last, so that no later swap takes the hold margin of 5 ps.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
allow_slvt
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
set_dont_use *_SL
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# Cells that kept their place and size are locked, so that the legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] \
            && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets at new, moved or resized cells lose their wires, so that the router connects them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE AND FILL
# SLVT cells take fill of their own implant.
set fill {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill
global_connect
check_placement -verbose
detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![file exists build/flow/eco_drc.rpt] || [file size build/flow/eco_drc.rpt] > 0} {
    error "ECO: the router left violations, see build/flow/eco_drc.rpt"
}

# FLAVOURS
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "ECO: %d of %d cells are SLVT (%.1f%%, at most 25%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} {
    error "ECO: SLVT over a quarter of the cells"
}

# RESULT
extract_corners eco_end
set after [timing_summary]
print_summary "after repair" $after

# A database that still violates is kept under another name for diagnosis, and the stage fails, so that no GDS is made from it.
if {[violates $after]} {
    write_db build/flow/eco_violating.odb
    error "ECO: violations remain after repair, see build/flow/eco_violating.odb"
}
write_db build/flow/eco.odb
