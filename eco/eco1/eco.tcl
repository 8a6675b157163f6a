set start_db build/eco1/flow/start.odb
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
global_route -start_incremental
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# LOOK-UP
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO 1: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO 1: $name/$pin is not connected"
    }
    return $net
}

# Every flip-flop has only QN, so a register's net carries its value inverted.
proc inverted {register} {
    return [pin_net $register QN]
}

# NEW CELLS
# A cell's output gets a net named after the cell, with eco1_n_ for eco1_. Inputs are given as nets.
proc add_cell {master name inputs {output ""}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
    if {$inst eq "NULL"} {
        error "ECO 1: cannot make $name"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output ne ""} {
        set net [odb::dbNet_create $::block [regsub {^eco1_} $name eco1_n_]]
        [$inst findITerm $output] connect $net
        return $net
    }
    return $inst
}

# Puts a gate in front of a register's D pin: the old D net goes to the gate's pin named last.
proc insert_before {register master name inputs old_pin} {
    set d [[instance $register] findITerm D]
    set old [$d getNet]
    $d disconnect
    set net [add_cell $master $name [concat $inputs [list $old_pin $old]] Y]
    $d connect $net
}

# SIGNALS OF RELEASE 1.0
set reset_n [inverted {u_regs.reset_replica[0]$_DFF_P_}]
set state_0_n [inverted {u_regs.state[0]$_DFFE_PP_}]
set state_1_n [inverted {u_regs.state[1]$_DFFE_PP_}]
set request_seen_n [inverted {u_regs.request_sync.second_stage$_DFF_P_}]
set write_n [inverted {u_apb.held_write$_DFFE_PP_}]
for {set bit 0} {$bit < 11} {incr bit} {
    set address_n($bit) [inverted "u_apb.held_address\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set wdata_n($bit) [inverted "u_apb.held_wdata\[$bit\]\$_DFFE_PP_"]
}
set lock_n [inverted {u_adapt.u_lock.lock$_DFFE_PP_}]
set switch_captured_n [inverted {u_tap_ctrl.switch_event_input$_SDFF_PP0_}]
set switch_running_n [inverted {u_tap_ctrl.switch_running$_DFF_P_}]
set snapshot_running_n [inverted {u_tap_ctrl.snapshot_running$_DFFE_PP_}]
set snapshot_request_n [inverted {u_regs.snapshot_request$_DFF_P_}]
set timer_request_n [inverted {u_tap_ctrl.timer_request$_DFF_P_}]

# NEW REGISTERS
# Named as synthesis names them from the patched RTL, so that the equivalence checks pair them.
set lock_last {u_regs.lock_last$_DFF_P_}
set registers [list $lock_last]
set value_names [list eco1_n_lock_last]
for {set bit 0} {$bit < 4} {incr bit} {
    lappend registers "u_regs.events\\\[$bit\\\]\$_DFF_P_"
    lappend value_names eco1_n_events_${bit}
}
set events [lrange $registers 1 end]
foreach register $registers name $value_names {
    set inst [add_cell SDFHx1 $register {}]
    set value_n($register) [odb::dbNet_create $block $name]
    [$inst findITerm QN] connect $value_n($register)
}

# ADDRESS DECODE
# 0x024 is word 9 of the register space: held_address = 000 0000 1001.
set address_upper [add_cell AND5x1 eco1_address_upper [list A $address_n(6) B $address_n(7) C $address_n(8) D $address_n(9) E $address_n(10)] Y]
set address_middle [add_cell AND4x1 eco1_address_middle [list A $address_n(1) B $address_n(2) C $address_n(4) D $address_n(5)] Y]
set address_ones [add_cell NOR2x1 eco1_address_ones [list A $address_n(0) B $address_n(3)] Y]
set idle_request [add_cell NOR2x1 eco1_idle_request [list A $state_0_n B $request_seen_n] Y]
set perform_low [add_cell AND3x1 eco1_perform_low [list A $idle_request B $state_1_n C $address_ones] Y]
set events_access_n [add_cell NAND3x1 eco1_events_access_n [list A $perform_low B $address_middle C $address_upper] Y]
set events_access [add_cell INVx1 eco1_events_access [list A $events_access_n] Y]
set events_read_n [add_cell NAND2x1 eco1_events_read_n [list A $events_access B $write_n] Y]
set events_write_n [add_cell OR2x2 eco1_events_write_n [list A $events_access_n B $write_n] Y]

# ACKNOWLEDGE
# In release 1.0 the address answered with an error and read 0, so the error is masked and the flags are ORed into the low read bits.
insert_before {u_regs.acknowledge_error$_DFFE_PP_} AND2x2 eco1_acknowledge_error [list A $events_access_n] B
set bit 0
foreach register $events {
    set selected [add_cell NOR2x1 eco1_read_event_$bit [list A $value_n($register) B $events_read_n] Y]
    insert_before "u_regs.acknowledge_rdata\[$bit\]\$_DFFE_PP_" OR2x2 eco1_read_data_$bit [list A $selected] B
    incr bit
}

# EVENT SOURCES
set lock [add_cell INVx1 eco1_lock [list A $lock_n] Y]
set event_set(0) [add_cell NOR2x1 eco1_lock_lost [list A $value_n($lock_last) B $lock] Y]
set event_set(1) [add_cell INVx1 eco1_switch [list A $switch_captured_n] Y]
set event_set(2) [add_cell NOR2x1 eco1_switch_again [list A $switch_captured_n B $switch_running_n] Y]
set snapshot_requested [add_cell NAND2x1 eco1_snapshot_requested [list A $snapshot_request_n B $timer_request_n] Y]
set snapshot_busy [add_cell NAND3x1 eco1_snapshot_busy [list A $switch_captured_n B $switch_running_n C $snapshot_running_n] Y]
set event_set(3) [add_cell AND2x2 eco1_snapshot_dropped [list A $snapshot_requested B $snapshot_busy] Y]

# NEXT STATE
# A flag stays set when it is set and cleared at one edge, so the set term is ORed in after the clear.
set lock_last_next [add_cell AND2x2 eco1_lock_last_next [list A $reset_n B $lock] Y]
[[instance $lock_last] findITerm D] connect $lock_last_next
set bit 0
foreach register $events {
    set clear [add_cell NOR2x1 eco1_clear_$bit [list A $events_write_n B $wdata_n($bit)] Y]
    set kept [add_cell NOR2x1 eco1_kept_$bit [list A $value_n($register) B $clear] Y]
    set next [add_cell OA21x2 eco1_next_$bit [list A1 $event_set($bit) A2 $kept B $reset_n] Y]
    [[instance $register] findITerm D] connect $next
    incr bit
}

# CLOCK
# The new registers hang on the leaf of the tree that clocks the register file's control, which no clock gate controls.
set leaf [pin_net {u_regs.acknowledge$_DFFE_PP_} CLK]
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "ECO 1: the register file's clock net [$leaf getName] is not driven by a tree buffer"
    }
}
foreach register $registers {
    [[instance $register] findITerm CLK] connect $leaf
}

# SCAN
# The new registers join the chain just ahead of the register file's first reset replica, and take its scan enable.
set chain_next [instance {u_regs.reset_replica[0]$_DFF_P_}]
set scan_in [[$chain_next findITerm SI] getNet]
set scan_enable [[$chain_next findITerm SE] getNet]
[$chain_next findITerm SI] disconnect
foreach register $registers {
    [[instance $register] findITerm SI] connect $scan_in
    [[instance $register] findITerm SE] connect $scan_enable
    set scan_in $value_n($register)
}
[$chain_next findITerm SI] connect $scan_in

# NEW CELLS AND NETS
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
puts "ECO 1: [llength $added] cells added"

# PLACEMENT
# A new cell starts at the centre of the cells it connects to, fill around it gives way, and the legalizer then moves only new cells, since every released cell is locked.
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {$xs eq ""} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set unplaced $added
while {$unplaced ne ""} {
    set waiting {}
    foreach inst $unplaced {
        set centre [neighbours_centre $inst]
        if {$centre eq ""} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "ECO 1: [llength $waiting] new cells connect to nothing placed"
    }
    set unplaced $waiting
}

set margin [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $added {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]]
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "ECO 1: $removed_fill fill cells taken out around the new cells"

set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO 1: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING
# Every net at a new cell loses its wires and is routed again whole, as are the nets whose pins changed.
set touched {}
foreach inst $added {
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
puts "ECO 1: [dict size $touched] nets routed again"
global_route -end_incremental

set fill {}
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_L
}
filler_placement -prefix ECO1_FILL_ $fill
global_connect
check_placement -verbose
detailed_route -output_drc build/eco1/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![file exists build/eco1/flow/eco_drc.rpt] || [file size build/eco1/flow/eco_drc.rpt] > 0} {
    error "ECO 1: the router left violations, see build/eco1/flow/eco_drc.rpt"
}

# TIMING
# ASAP7 has one set of extraction rules, so both corners read the same parasitics. Hold is judged with scan_en free, so that the shift paths count too.
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef build/eco1/flow/${name}_ss.spef
    file copy -force build/eco1/flow/${name}_ss.spef build/eco1/flow/${name}_ff.spef
    foreach corner {ss ff} {
        read_spef -corner $corner build/eco1/flow/${name}_$corner.spef
    }
}

proc timing_summary {label} {
    unset_case_analysis [get_ports scan_en]
    set summary {}
    foreach corner {ss ff} {
        dict set summary setup_$corner [sta::worst_slack -max -corner $corner]
        dict set summary hold_$corner [sta::worst_slack -min -corner $corner]
    }
    foreach check {slew capacitance fanout} {
        dict set summary $check [sta::max_${check}_violation_count]
    }
    set_case_analysis 0 [get_ports scan_en]
    puts [format "ECO 1 %s: setup %.1f ps SS, %.1f ps FF; hold %.1f ps SS, %.1f ps FF; %d slew, %d capacitance, %d fanout violations" \
        $label [dict get $summary setup_ss] [dict get $summary setup_ff] [dict get $summary hold_ss] [dict get $summary hold_ff] \
        [dict get $summary slew] [dict get $summary capacitance] [dict get $summary fanout]]
    return $summary
}

proc violates {summary} {
    foreach key {setup_ss setup_ff hold_ss hold_ff} {
        if {[dict get $summary $key] < 0} {
            return 1
        }
    }
    return [expr {[dict get $summary slew] + [dict get $summary capacitance] + [dict get $summary fanout] > 0}]
}

extract_corners eco_routed
set routed [timing_summary "after routing"]
report_checks -path_delay max -through [get_pins eco1_*/Y] -group_path_count 5 -digits 1 > build/eco1/flow/eco_paths.txt
report_checks -path_delay min -through [get_pins eco1_*/Y] -group_path_count 5 -digits 1 > build/eco1/flow/eco_hold_paths.txt

# REPAIR
# Only what the ECO broke is repaired. Released cells may not change, so repair can only size the new cells and add buffers. Hold and electrical repair keep to LVT, and setup may take SLVT on the paths that still fail.
set result $routed
if {[violates $routed]} {
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    set before_repair {}
    foreach inst [$block getInsts] {
        dict set before_repair [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    remove_fillers
    repair_design
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 5
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use *_SL
    repair_timing -setup -skip_pin_swap
    set_dont_use *_SL

    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }

    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set repaired $net 1
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $repaired] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO 1: repair changed [llength [dict keys $repaired]] nets, [dict size $touched] nets routed again in all"
    global_route -end_incremental
    filler_placement -prefix ECO1_FILL_ $fill
    global_connect
    detailed_route -output_drc build/eco1/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {![file exists build/eco1/flow/eco_drc.rpt] || [file size build/eco1/flow/eco_drc.rpt] > 0} {
        error "ECO 1: the router left violations after repair, see build/eco1/flow/eco_drc.rpt"
    }
    extract_corners eco_repaired
    set result [timing_summary "after repair"]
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
puts [format "ECO 1: %d of %d cells are SLVT (%.1f%%, at most 25%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} {
    error "ECO 1: SLVT over a quarter of the cells"
}

# RESULT
# A database that still violates is kept under another name for diagnosis, and the stage fails.
if {[violates $result]} {
    write_db build/eco1/flow/eco_violating.odb
    error "ECO 1: violations remain, see build/eco1/flow/eco_violating.odb"
}
write_db build/eco1/flow/eco.odb
