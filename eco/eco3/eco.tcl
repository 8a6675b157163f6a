set start_db build/flow/start.odb
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# LOOK-UP
proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO 3: no net $name"
    }
    return $net
}

# SPARES
# The spare that each gate of the change list takes, as the spare search chose it from the plan.
set spares {}
set handle [open eco/eco3/spares.txt]
foreach line [split [read $handle] "\n"] {
    if {![string match #* $line] && [llength $line] >= 3} {
        dict set spares [lindex $line 0] [lindex $line 2]
    }
}
close $handle

proc spare {gate} {
    if {![dict exists $::spares $gate]} {
        error "ECO 3: no spare chosen for $gate"
    }
    return [instance [dict get $::spares $gate]]
}

# Every placed cell and its master, to show at the end that none was added, removed, moved or resized.
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# EDITS
# A spare pin leaves its tie net and takes the net that the change list names. Pins that the list does not name stay
# tied low.
global_route -start_incremental
set touched {}
set new_nets {}
source eco/eco3/changes.tcl

# SCAN
# Each new flip-flop goes into the chain of the nearest clk flip-flop whose scan input is a net of its own: that flip-flop's
# scan input moves to the new flip-flop's QN, and the new flip-flop takes the old net and the scan enable.
proc nearest_chain_flop {flop} {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set scan_in [[$inst findITerm SI] getNet]
        if {$clock eq "NULL" || ![string match *_clk [$clock getName]] || $scan_in eq "NULL" || [llength [$scan_in getITerms]] != 2} {
            continue
        }
        set other [$inst getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO 3: no chain flip-flop for [$flop getName]"
    }
    return [list $best [expr {$best_distance / 1000.0}]]
}

set stitched {}
foreach name {F1 F2} {
    set flop [spare $name]
    lassign [nearest_chain_flop $flop] next distance
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    $flop setDoNotTouch 0
    connect_pin $flop SI [$scan_in getName]
    connect_pin $flop SE [$scan_enable getName]
    connect_pin $next SI [[[$flop findITerm QN] getNet] getName]
    $flop setDoNotTouch 1
    lappend stitched [list $name [$flop getName] [$next getName] $distance]
    puts [format "ECO 3: %s %s stitched ahead of %s (%.1f um), scan input %s, scan enable %s" $name [$flop getName] \
        [$next getName] $distance [$scan_in getName] [$scan_enable getName]]
}

# HOLD
# The new wires add coupling to the clock leaves around the register file, which moved the hold of the path from
# scan_in[6] at FF from 12.1 to 10.9 ps, below release 2.2's worst. A spare buffer between the port's hold buffer and
# its input buffer gives that margin back, on a net that runs on M2 and M3 alone.
gate G18 [list A [[pin_net input1923 A] getName] Y eco3_scan_in_6]
move_pin input1923 A eco3_scan_in_6

# ROUTING
# Only the changed nets are routed, held to M2 and M3. The router adds the new branches to the wires that a net keeps,
# and routes a net that lost pins again. Where that drops an M4 wire (the bridge between a spare flip-flop's D and SI
# pins in its tie net) M4 and V3 change, and the router may move a few neighbours to make way.
puts "ECO 3: [dict size $touched] nets changed, [llength $new_nets] of them new"
foreach name [lsort [dict keys $touched]] {
    set net [existing_net $name]
    puts "ECO 3: net $name, [llength [$net getITerms]] pins"
}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set_routing_layers -signal M2-M3
global_route -end_incremental
detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![file exists build/flow/eco_drc.rpt] || [file size build/flow/eco_drc.rpt] > 0} {
    error "ECO 3: the router left violations, see build/flow/eco_drc.rpt"
}
$block setMinRoutingLayer $lowest
$block setMaxRoutingLayer $highest

# BASE LAYERS
# No cell may be added, removed, moved, resized or turned.
set base_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        puts "ECO 3: cell $name was added"
        incr base_changes
    } elseif {[dict get $released $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        puts "ECO 3: cell $name was moved or resized"
        incr base_changes
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    puts "ECO 3: [expr {[dict size $released] - [llength [$block getInsts]]}] cells were removed"
    incr base_changes
}
if {$base_changes > 0} {
    error "ECO 3: the base layers changed"
}

# TIMING
# ASAP7 has one set of extraction rules, so both corners read the same parasitics. Hold is judged with scan_en free, so that the shift paths count too.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco_ss.spef
foreach corner {ss ff} {
    read_spef -corner $corner build/flow/eco_ss.spef
}
unset_case_analysis [get_ports scan_en]
foreach corner {ss ff} {
    puts [format "ECO 3: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
set eco_pins [get_pins -of_objects [get_cells [dict values $spares]] -filter "direction == output"]
report_checks -path_delay max -through $eco_pins -group_path_count 20 -digits 1 > build/flow/eco_paths.txt
report_checks -path_delay min -through $eco_pins -group_path_count 20 -digits 1 > build/flow/eco_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/flow/eco.odb
