if {[info exists ::env(FLOORPLAN_DB)]} {
    set db $::env(FLOORPLAN_DB)
}
if {![info exists db]} {
    set db build/flow/place.odb
}

# A grade whose channels stay hard through every stage allows no repeater in them either.
set repeaters_in_channels 1
if {[info exists ::env(FLOW_GRADE)]} {
    source flow/grade_$::env(FLOW_GRADE).tcl
    if {[info exists soft_channels] && !$soft_channels} {
        set repeaters_in_channels 0
    }
}
if {[info exists ::env(FLOORPLAN_NETLIST)]} {
    set netlist $::env(FLOORPLAN_NETLIST)
}
if {![info exists netlist]} {
    set netlist build/flow/synth.v
}
read_db $db
set block [ord::get_db_block]
set failures 0

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: $name PASS ($text)"
    } else {
        puts "check_floorplan: $name FAIL ($text)"
        incr failures
    }
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# OUTLINE
# The frozen die and core, to the database unit.
proc same {value wanted} {
    return [expr {abs($value - $wanted) < 0.0005}]
}
set aspect [expr {$width / $height}]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
result outline [expr {[microns [$die xMin]] == 0 && [microns [$die yMin]] == 0 && [same $width 180.144] && [same $height 112.590] \
    && abs($aspect - 1.6) <= 0.001}] [format "die %.3f x %.3f um, %.3f:1, frozen 180.144 x 112.590 um" $width $height $aspect]
result core [expr {[same [lindex $core_box 0] 1.08] && [same [lindex $core_box 1] 1.08] && [same [lindex $core_box 2] 179.064] \
    && [same [lindex $core_box 3] 111.51]}] [format "core %.3f x %.3f um at %.3f %.3f, frozen 177.984 x 110.430 um at 1.080 1.080" \
    [microns [$core dx]] [microns [$core dy]] [lindex $core_box 0] [lindex $core_box 1]]

# STARTING UTILIZATION
# The synthesized netlist with every flip-flop counted as its scan twin, and the macros, over the core.
set start_area 0.0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
        continue
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        continue
    }
    regsub {^DFFHQN(x[0-9]+)_} $cell {SDFH\1_} twin
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
        set master $twin_master
    }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $file
# The outline was sized for 54%, and a later netlist must still fit it.
set start [expr {100.0 * $start_area / $core_area}]
result utilization [expr {$start <= 54.5}] [format "%.2f%% at the start, at most 54.5%%" $start]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check_floorplan: placed utilization %.2f%% with taps and repair" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
# Corner, orientation, flush edges, and the clock pin on the half of the pin edge nearer the die middle.
set expected {fakeram_256x64 {north west R180 south west MY} fakeram7_256x32 {north east MX south east R0}}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set vertical [expr {[$core yMax] - [$box yMax] < 100 ? "north" : ([$box yMin] - [$core yMin] < 100 ? "south" : "middle")}]
    set horizontal [expr {[$box xMin] - [$core xMin] < 100 ? "west" : ([$core xMax] - [$box xMax] < 100 ? "east" : "middle")}]
    set orient [$inst getOrient]
    set wanted ""
    foreach {v h o} [dict get $expected [$master getName]] {
        if {$v eq $vertical && $h eq $horizontal} {
            set wanted $o
        }
    }
    set clock_box [[$inst findITerm clk] getBBox]
    set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
    set middle_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set faces [expr {abs($clock_y - $height / 2) < abs($middle_y - $height / 2)}]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result "macro $name" [expr {$wanted ne "" && $orient eq $wanted && $faces && $legal}] \
        "$vertical $horizontal, $orient, wanted [expr {$wanted eq {} ? {a corner} : $wanted}], clock pin at y [format %.2f $clock_y]"
    dict set macro_boxes $name [list $horizontal $box]
}
result "macro count" [expr {[dict size $macro_boxes] == 4}] "[dict size $macro_boxes] macros"

# Removes the interval from low to high from a list of spans {low high}.
proc cut_spans {spans low high} {
    set result {}
    foreach span $spans {
        lassign $span span_low span_high
        if {$high <= $span_low || $low >= $span_high} {
            lappend result $span
            continue
        }
        if {$low > $span_low} {
            lappend result [list $span_low $low]
        }
        if {$high < $span_high} {
            lappend result [list $high $span_high]
        }
    }
    return $result
}

# KEEP-OUTS
# Blockages cover the 5 um channel along each pin edge, and only taps stand in it, and repeaters where the blockages turn soft after placement. Fill and decap cells of a routed database are not logic.
set channel 5.0
dict for {name entry} $macro_boxes {
    lassign $entry side box
    # Rows end 1 um from the macro, and row-end caps may take the next half micron. Columns of tap cells are fixed and
    # may not lie under a blockage, so the spans between them must be covered.
    if {$side eq "west"} {
        set low [microns [$box xMax]]
        set high [expr {$low + $channel}]
        set blocked [list [expr {$low + 1.5}] $high]
    } else {
        set high [microns [$box xMin]]
        set low [expr {$high - $channel}]
        set blocked [list $low [expr {$high - 1.5}]]
    }
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set spans [list $blocked]
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        set area [$inst getBBox]
        if {[microns [$area yMax]] <= $bottom || [microns [$area yMin]] >= $top} {
            continue
        }
        set spans [cut_spans $spans [microns [$area xMin]] [microns [$area xMax]]]
    }
    set covered 1
    set open_spans {}
    foreach span $spans {
        lassign $span span_low span_high
        # A span narrower than three sites holds no logic cell.
        if {$span_high - $span_low < 0.15} {
            continue
        }
        set found 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[microns [$area xMin]] <= $span_low + 0.01 && [microns [$area xMax]] >= $span_high - 0.01 \
                    && [microns [$area yMin]] <= $bottom + 0.01 && [microns [$area yMax]] >= $top - 0.01} {
                set found 1
            }
        }
        if {!$found} {
            set covered 0
            lappend open_spans [format "%.3f-%.3f" $span_low $span_high]
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ($repeaters_in_channels && [is_repeater $inst]) || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [$inst getBBox]
        if {[microns [$area xMax]] > $low + 0.01 && [microns [$area xMin]] < $high - 0.01 \
                && [microns [$area yMax]] > $bottom + 0.01 && [microns [$area yMin]] < $top - 0.01} {
            lappend intruders [$inst getName]
        }
    }
    result "channel $name" [expr {$covered && [llength $intruders] == 0}] \
        "blockage [expr {$covered ? {present} : "missing over x $open_spans"}], [llength $intruders] logic cells inside [lrange $intruders 0 2]"
}

# PINS
proc pin_place {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set west_gap {}
set east_gap {}
foreach side {west east} {
    set tops {}
    set bottoms {}
    dict for {name entry} $macro_boxes {
        lassign $entry horizontal box
        if {$horizontal eq $side} {
            if {[$box yMin] - [$core yMin] < 100} {
                lappend tops [microns [$box yMax]]
            } else {
                lappend bottoms [microns [$box yMin]]
            }
        }
    }
    if {[llength $tops] && [llength $bottoms]} {
        set ${side}_gap [list [tcl::mathfunc::max {*}$tops] [tcl::mathfunc::min {*}$bottoms]]
    } else {
        set ${side}_gap {0 0}
    }
}
set south_west_edge 0
dict for {name entry} $macro_boxes {
    lassign $entry side box
    if {$side eq "west" && [$box yMin] - [$core yMin] < 100} {
        set south_west_edge [microns [$box xMax]]
    }
}
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $port] x y
    if {[regexp {^sample_} $name]} {
        lassign $west_gap low high
        set ok [expr {$x < 0.5 && $y > $low && $y < $high}]
    } elseif {[regexp {^symbol_} $name]} {
        lassign $east_gap low high
        set ok [expr {$x > $width - 0.5 && $y > $low && $y < $high}]
    } elseif {$name eq "clk"} {
        set ok [expr {$y < 0.5 && $x > $south_west_edge && $x < $south_west_edge + 10.0}]
    } else {
        set ok [expr {$y < 0.5 && abs($x - $width / 2) < $width / 4}]
    }
    if {!$ok} {
        lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
    }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

# SCAN CHAINS
proc reached {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            }
        }
    }
    return [list $flops $ports]
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                if {[string match ICG* [[$driver getMaster] getName]]} {
                    set next [$driver findITerm CLK]
                } elseif {[is_repeater $driver]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            set next $input
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
}

set on_chain {}
set lengths {}
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set chain {}
    set end ""
    while {$net ne "NULL"} {
        lassign [reached $net] flops ports
        if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0} {
            set end "scan_out\[$index\]"
            break
        }
        if {[llength $flops] != 1 || [dict exists $on_chain [lindex $flops 0]]} {
            lappend chain_faults "chain $index breaks after [llength $chain] flops"
            break
        }
        set flop [lindex $flops 0]
        lappend chain $flop
        dict set on_chain $flop $index
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths [llength $chain]
    if {$end eq ""} {
        continue
    }
    set wanted [expr {$index == 7 ? "pclk" : "clk"}]
    foreach flop $chain {
        if {[clock_port $flop] ne $wanted} {
            lappend chain_faults "chain $index holds [$flop getName], not on $wanted"
        }
    }
    foreach flop $chain next [lrange $chain 1 end] {
        if {[regexp {^(.*)\.first_stage} [$flop getName] -> prefix] \
                && ($next eq "" || [string first "$prefix.second_stage" [$next getName]] != 0)} {
            lappend chain_faults "chain $index goes on from [$flop getName] to another flop than its second stage"
        }
    }
}
# Spare flip-flops stay off the chains while their output is open.
set left_out {}
set spares_off 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
        set output [[$inst findITerm QN] getNet]
        if {[string match spare_* [$inst getName]] && ($output eq "NULL" || [llength [$output getITerms]] <= 1)} {
            incr spares_off
        } else {
            lappend left_out [$inst getName]
        }
    } elseif {[regexp {^DFF} $master]} {
        lappend left_out "[$inst getName] (no scan)"
    }
}
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}]
result "scan chains" [expr {[llength $chain_faults] == 0 && [llength $left_out] == 0 && $balanced && [lindex $lengths 7] > 0}] \
    "lengths $lengths, [llength $left_out] flops off the chains, $spares_off unused spares off them, [lrange $chain_faults 0 2]"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it must arrive through buffers, with no net of the tree over 64 loads.
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_nets 0
set largest 0
set leaves 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        } else {
            incr leaves
        }
    }
    set largest [expr {max($largest, $loads)}]
}
result "scan enable tree" [expr {$tree_nets > 1 && $largest <= 64}] "$tree_nets nets, largest fanout $largest, $leaves enable pins"

# DATA FLOW
# FIRs xx and xy in the north half, yx and yy in the south, the delay lines on the centre line in slot order from west to east, and the symbol registers at the east pins.
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set groups {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    lassign [$inst getLocation] x y
    if {[regexp {^u_filter\.g_fir\[(\d)\]} $name -> fir]} {
        dict lappend groups [expr {$fir < 2 ? "north_fir" : "south_fir"}] $y
    } elseif {[regexp {^u_delay_line\.g_copy\[\d\]\.sample\[\d+\]\[(\d+)\]} $name -> slot]} {
        dict lappend groups line_y $y
        dict lappend groups "slot $slot" $x
    } elseif {[regexp {^u_filter\.symbol\\?\[} $name]} {
        dict lappend groups symbol_x $x
    }
}
proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}
set faults {}
if {![dict exists $groups north_fir] || [mean [dict get $groups north_fir]] <= $middle} {
    lappend faults "FIRs xx and xy not in the north half"
}
if {![dict exists $groups south_fir] || [mean [dict get $groups south_fir]] >= $middle} {
    lappend faults "FIRs yx and yy not in the south half"
}
set band [expr {0.1 * [$core dy]}]
if {![dict exists $groups line_y]} {
    lappend faults "no delay line found"
} else {
    foreach y [dict get $groups line_y] {
        if {abs($y - $middle) > $band} {
            lappend faults "a delay-line register [format %.1f [microns [expr {abs($y - $middle)}]]] um off the centre line"
            break
        }
    }
}
set previous -1
for {set slot 0} {[dict exists $groups "slot $slot"]} {incr slot} {
    set x [mean [dict get $groups "slot $slot"]]
    if {$x <= $previous} {
        lappend faults "delay-line slot $slot west of slot [expr {$slot - 1}]"
    }
    set previous $x
}
if {![dict exists $groups symbol_x] || [$core xMax] - [tcl::mathfunc::min {*}[dict get $groups symbol_x]] > 10 * [$block getDbUnitsPerMicron]} {
    lappend faults "symbol registers more than 10 um from the east edge"
}
result "data flow" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults ", "] : "in place"}]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set high_signal 0
# A routed wire is read step by step. Every step but a pin or a rule names the layer it lies on, and a via the layer it ends on.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
            continue
        }
        if {[[$decoder getLayer] getRoutingLevel] > 7} {
            incr high_signal
        }
    }
}
set supply_layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set mesh {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    dict set mesh [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
result "routing layers" [expr {$lowest >= 1 && $highest == 7 && $high_signal == 0 && [dict keys $supply_layers] eq {M9} \
    && [dict exists $mesh M8] && [dict exists $mesh M9]}] \
    "signals on routing levels $lowest to $highest, $high_signal signal shapes above M7, supply pins on [dict keys $supply_layers]"

# SPARE CELLS
# Where the grade asks for spare cells: every group complete and fixed, its inputs on its own tie cells, and every
# point of the rows outside the macros and channels within 15 um (straight line) of a group.
# An ECO's list of the spares that it used (FLOORPLAN_SPARES_USED) frees their pins from the tie cells. A spare that
# drives a load or has an input off its ties must be on that list.
if {[info exists spare_pitch] && $spare_pitch > 0} {
    set spares_listed {}
    if {[info exists ::env(FLOORPLAN_SPARES_USED)] && $::env(FLOORPLAN_SPARES_USED) ne ""} {
        set handle [open $::env(FLOORPLAN_SPARES_USED)]
        foreach line [split [read $handle] "\n"] {
            if {![string match #* $line] && [llength $line] >= 3} {
                lappend spares_listed [lindex $line 2]
            }
        }
        close $handle
    }
    set groups {}
    set faults {}
    set used 0
    set used_groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> column line kind]} {
            continue
        }
        dict lappend groups $column/$line $inst
        if {![$inst isFixed]} {
            lappend faults "[$inst getName] not fixed"
        }
        set listed [expr {[lsearch -exact $spares_listed [$inst getName]] >= 0}]
        set driving 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    incr used
                    set driving 1
                    dict set used_groups $column/$line 1
                    if {!$listed} {
                        set faults [linsert $faults 0 "[$inst getName] used but not listed"]
                    }
                }
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && [$block findBTerm clk] ni [$net getBTerms])} {
                    lappend faults "[$inst getName]/CLK off the clock"
                }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match "spare_${column}_${line}_tie_*" [[$other getInst] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied && !$listed} {
                lappend faults "[$inst getName]/[$mterm getName] not tied"
            }
        }
        if {$listed && !$driving} {
            lappend faults "[$inst getName] listed but drives nothing"
        }
    }
    foreach name $spares_listed {
        if {[$block findInst $name] eq "NULL"} {
            lappend faults "listed spare $name does not exist"
        }
    }
    set centres {}
    set complete_centres {}
    dict for {group members} $groups {
        if {[llength $members] != 14} {
            lappend faults "group $group has [llength $members] cells"
        }
        set xs {}
        set ys {}
        foreach member $members {
            set box [$member getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set centre [list [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
            [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
        lappend centres $centre
        if {![dict exists $used_groups $group]} {
            lappend complete_centres $centre
        }
    }

    # Coverage on a 1 um lattice over the rows, with the macros and the blockages of their channels left out.
    set keep_out {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set worst 0.0
    set worst_at {}
    set worst_complete 0.0
    set worst_complete_at {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {int(round($y / 0.27)) % 4 != 0} {
            continue
        }
        for {set x [expr {ceil([microns [$box xMin]])}]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 1.0}]} {
            set outside 1
            foreach area $keep_out {
                lassign $area left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set outside 0
                    break
                }
            }
            if {!$outside} {
                continue
            }
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [format "%.1f %.1f" $x $y]
            }
            set nearest_complete 1e9
            foreach centre $complete_centres {
                set nearest_complete [expr {min($nearest_complete, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
            if {$nearest_complete > $worst_complete} {
                set worst_complete $nearest_complete
                set worst_complete_at [format "%.1f %.1f" $x $y]
            }
        }
    }
    result "spare cells" [expr {[dict size $groups] > 0 && [llength $faults] == 0 && $worst <= 15.0}] \
        [format "%d groups, %d cells used in %d groups, %d listed, farthest point %.1f um from a group at %s and %.1f um from a complete group at %s, %d faults %s" \
        [dict size $groups] $used [dict size $used_groups] [llength $spares_listed] $worst $worst_at $worst_complete $worst_complete_at \
        [llength $faults] [lrange $faults 0 2]]
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
