set start_db build/flow/start.odb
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
        error "ECO 2: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO 2: $name/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO 2: net [$net getName] has no driving cell"
}

# Every flip-flop has only QN, so a register's net carries its value inverted.
proc inverted {register} {
    return [pin_net $register QN]
}

# An inverter already on a register's QN net gives its true value, else one is added.
proc true_value {register name} {
    foreach iterm [[inverted $register] getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return [add_cell INVx1 $name [list A [inverted $register]] Y]
}

# Whether a register's QN net is in the fan-in of a net, within a number of gate levels.
proc reaches {net register levels} {
    if {$net eq [inverted $register]} {
        return 1
    }
    if {$levels == 0} {
        return 0
    }
    set inst [[driver $net] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $register [expr {$levels - 1}]]} {
            return 1
        }
    }
    return 0
}

# NEW CELLS
# A cell's output gets a net named after the cell, with eco2_n_ for eco2_. Inputs are given as nets.
proc add_cell {master name inputs {output ""}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
    if {$inst eq "NULL"} {
        error "ECO 2: cannot make $name"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    if {$output ne ""} {
        set net [odb::dbNet_create $::block [regsub {^eco2_} $name eco2_n_]]
        [$inst findITerm $output] connect $net
        return $net
    }
    return $inst
}

# Registers are named as synthesis names them from the patched RTL, so that the equivalence checks pair them.
proc add_register {name d} {
    set inst [add_cell SDFHx1 $name [list D $d]]
    set net [odb::dbNet_create $::block "eco2_n_[regsub -all {[^A-Za-z0-9]+} [regsub {\$_.*$} $name {}] _]"]
    [$inst findITerm QN] connect $net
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

# Moves every load of a net but scan inputs, and those of the cells named, to another net.
proc move_loads {from to keep} {
    foreach iterm [$from getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [lsearch -exact $keep [$inst getName]] >= 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
    }
}

# T2, CORE RESET STATE
# The state that crosses to the front end takes the control replica's value, one stage after the replicas.
set control_reset [true_value {u_regs.reset_replica[0]$_DFF_P_} eco2_control_reset]
set core_in_reset [instance {u_regs.core_in_reset$_DFF_P_}]
set released_reset [[$core_in_reset findITerm D] getNet]
[$core_in_reset findITerm D] disconnect
[$core_in_reset findITerm D] connect $control_reset

# T1, APB RESET STATE
# presetn enters the clk domain by two flip-flops of its own, from the input buffer that feeds the APB domain's synchronizer.
set presetn [pin_net {apb_reset_sync.first_stage$_DFF_P_} D]
set first_stage [add_register {u_regs.apb_active_sync.first_stage$_DFF_P_} $presetn]
set first_stage_value [add_cell INVx1 eco2_apb_active_first [list A [[$first_stage findITerm QN] getNet]] Y]
set second_stage [add_register {u_regs.apb_active_sync.second_stage$_DFF_P_} $first_stage_value]
set apb_active_n [[$second_stage findITerm QN] getNet]
set started [add_cell SDFHx1 {u_regs.apb_started$_DFFE_PP_} {}]
set apb_started_n [odb::dbNet_create $block eco2_n_apb_started]
[$started findITerm QN] connect $apb_started_n

# The flag clears in reset and sets once presetn is seen high.
set started_next [add_cell AOI21x1 eco2_apb_started_next [list A1 $apb_active_n A2 $apb_started_n B $control_reset] Y]
[$started findITerm D] connect $started_next

# Every reader of the request synchronizer but the scan chain takes the request masked until presetn has been seen high.
set request_synced_n [inverted {u_regs.request_sync.second_stage$_DFF_P_}]
set request_seen_n [add_cell AO21x1 eco2_request_seen [list A1 $apb_active_n A2 $apb_started_n B $request_synced_n] Y]
move_loads $request_synced_n $request_seen_n {eco2_request_seen}

# The start-up state holds until presetn has been seen high, so that its decision never rests on an undefined request.
set apb_unseen [add_cell AND2x2 eco2_apb_unseen [list A $apb_active_n B $apb_started_n] Y]
set leave_startup [add_cell NAND3x1 eco2_leave_startup [list A [inverted {u_regs.state[0]$_DFFE_PP_}] B [inverted {u_regs.state[1]$_DFFE_PP_}] C $apb_unseen] Y]
foreach bit {0 1} {
    insert_before "u_regs.state\[$bit\]\$_DFFE_PP_" AND2x2 eco2_state_$bit [list A $leave_startup] B
}

# T3, SNAPSHOT INTERVAL COMPARE
# The timer request and the timer's hold share one term that is 1 while the timer differs from SNAP_INTERVAL x 1024 - 1.
# The term also takes timer[17:10] below SNAP_INTERVAL, so that a count already passed hits as well.
set request_next [[driver [pin_net {u_tap_ctrl.timer_request$_DFF_P_} D]] getInst]
if {![string match NOR2* [[$request_next getMaster] getName]]} {
    error "ECO 2: the timer request's next state is not a NOR2 gate"
}
set differs {}
foreach pin {A B} {
    set net [[$request_next findITerm $pin] getNet]
    if {[reaches $net {u_tap_ctrl.timer[17]$_DFF_P_} 4]} {
        lappend differs $net
    }
}
if {[llength $differs] != 1} {
    error "ECO 2: [llength $differs] inputs of the timer request's gate come from the timer"
}
set differs [lindex $differs 0]
puts "ECO 2: the timer's compare term is [$differs getName], read by [llength [$differs getITerms]] pins"

# The borrow of timer[17:10] - SNAP_INTERVAL ripples from bit 0: borrow(i + 1) = MAJ(!timer(10 + i), snap(i), borrow(i)).
set borrow [add_cell AND2x2 eco2_below_0 [list A [inverted {u_tap_ctrl.timer[10]$_DFF_P_}] B [add_cell INVx1 eco2_snap_0 [list A [inverted {u_regs.snap_interval[0]$_DFFE_PP_}]] Y]] Y]
for {set bit 1} {$bit < 8} {incr bit} {
    set snap [add_cell INVx1 eco2_snap_$bit [list A [inverted "u_regs.snap_interval\[$bit\]\$_DFFE_PP_"]] Y]
    set borrow [add_cell MAJx2 eco2_below_$bit [list A [inverted "u_tap_ctrl.timer\[[expr {10 + $bit}]\]\$_DFF_P_"] B $snap C $borrow] Y]
}
set still_below [odb::dbNet_create $block eco2_n_timer_below]
set gate [add_cell AND2x2 eco2_timer_below [list A $differs B $borrow]]
move_loads $differs $still_below {eco2_timer_below}
[$gate findITerm Y] connect $still_below

# CLOCK
# The new registers hang on the leaf of the tree that clocks the request synchronizer, which no clock gate controls.
set leaf [pin_net {u_regs.request_sync.second_stage$_DFF_P_} CLK]
if {![string match BUF* [[[[driver $leaf] getInst] getMaster] getName]]} {
    error "ECO 2: the request synchronizer's clock net [$leaf getName] is not driven by a tree buffer"
}
set registers [list $first_stage $second_stage $started]
foreach register $registers {
    [$register findITerm CLK] connect $leaf
}

# SCAN
# The new registers follow the request synchronizer in its chain and take its scan enable.
set chain_from [instance {u_regs.request_sync.second_stage$_DFF_P_}]
set scan_enable [[$chain_from findITerm SE] getNet]
set chain_next {}
foreach iterm [$request_synced_n getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1} {
    error "ECO 2: the request synchronizer drives [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
set scan_in $request_synced_n
foreach register $registers {
    [$register findITerm SI] connect $scan_in
    [$register findITerm SE] connect $scan_enable
    set scan_in [[$register findITerm QN] getNet]
}
$chain_next connect $scan_in

# NEW CELLS AND NETS
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
puts "ECO 2: [llength $added] cells added"

# PLACEMENT
# A new cell starts at the centre of the placed cells on its nets, leaving out nets of more than 16 pins (scan enable,
# presetn), and the legalizer then moves only new cells, since every released cell is locked. Fill is placed again after.
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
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
        error "ECO 2: [llength $waiting] new cells connect to nothing placed"
    }
    set unplaced $waiting
}

remove_fillers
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
    puts [format "ECO 2: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING
# Every net at a new cell loses its wires and is routed again whole, as are the nets whose pins changed.
set touched {}
foreach inst [concat $added [list $core_in_reset]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [list $request_synced_n $differs $released_reset] {
    dict set touched $net 1
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO 2: [dict size $touched] nets routed again"
global_route -end_incremental

set fill {}
foreach flavour $fill_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO2_FILL_ $fill
global_connect
check_placement -verbose
detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![file exists build/flow/eco_drc.rpt] || [file size build/flow/eco_drc.rpt] > 0} {
    error "ECO 2: the router left violations, see build/flow/eco_drc.rpt"
}

# TIMING
# ASAP7 has one set of extraction rules, so both corners read the same parasitics. Hold is judged with scan_en free, so that the shift paths count too.
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef build/flow/${name}_ss.spef
    file copy -force build/flow/${name}_ss.spef build/flow/${name}_ff.spef
    foreach corner {ss ff} {
        read_spef -corner $corner build/flow/${name}_$corner.spef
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
    puts [format "ECO 2 %s: setup %.1f ps SS, %.1f ps FF; hold %.1f ps SS, %.1f ps FF; %d slew, %d capacitance, %d fanout violations" \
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
report_checks -path_delay max -through [get_pins eco2_*/Y] -group_path_count 10 -digits 1 > build/flow/eco_paths.txt
report_checks -path_delay min -through [get_pins eco2_*/Y] -group_path_count 10 -digits 1 > build/flow/eco_hold_paths.txt
report_checks -path_delay max -to [get_pins {u_regs.apb_active_sync.first_stage$_DFF_P_/D}] -digits 1 >> build/flow/eco_paths.txt

# REPAIR
# Only what the ECO broke is repaired. Released cells may not change, so repair can only size the new cells and add
# buffers. Hold and electrical repair keep to LVT, and setup may take SLVT on the paths that still fail.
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
    allow_slvt
    repair_timing -setup -skip_pin_swap {*}$setup_repair_options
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
    puts "ECO 2: repair changed [llength [dict keys $repaired]] nets, [dict size $touched] nets routed again in all"
    global_route -end_incremental
    filler_placement -prefix ECO2_FILL_ $fill
    global_connect
    detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {![file exists build/flow/eco_drc.rpt] || [file size build/flow/eco_drc.rpt] > 0} {
        error "ECO 2: the router left violations after repair, see build/flow/eco_drc.rpt"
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
puts [format "ECO 2: %d of %d cells are SLVT (%.1f%%, at most 25%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} {
    error "ECO 2: SLVT over a quarter of the cells"
}

# RESULT
# A database that still violates is kept under another name for diagnosis, and the stage fails.
if {[violates $result]} {
    write_db build/flow/eco_violating.odb
    error "ECO 2: violations remain, see build/flow/eco_violating.odb"
}
write_db build/flow/eco.odb
