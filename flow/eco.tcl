set start_db build/flow/route.odb
source flow/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction, one file a corner, so that the repairs see the slack that sign-off judges.
foreach corner {ss ff} {
    read_spef -corner $corner build/signoff/aeq/parasitics/$corner.spef
}

# EDITS
# SLVT is freed here only, for paths that the routed timing still misses.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
unset_dont_use *_SL
repair_timing -setup -hold
detailed_placement

# Nets at new, moved or resized cells lose their wires, so that the router connects them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
global_route -end_incremental
detailed_route
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect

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
puts [format "ECO: %d of %d cells are SLVT (%.1f%%, limit 25%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} {
    error "SLVT over a quarter of the cells"
}

write_db build/flow/eco.odb
write_def build/flow/eco.def
