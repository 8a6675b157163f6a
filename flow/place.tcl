set start_db build/flow/floorplan.odb
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SEEDS
# The data flow is symmetric north to south, so a placer left alone puts either output's FIRs in either half. Registers therefore start in fixed rows (FIRs xx and xy north, yx and yy south) and columns (tap k of every FIR, its gradient and its tap bank in column k), and each gate starts at the mean of the seeded cells that it connects to. The delay lines and the symbol registers are held at their seeds through global placement, so that the other cells arrange themselves along the centre line from west to east.
set taps 0
foreach inst [$block getInsts] {
    if {[regexp {^u_filter\.g_fir\[\d+\]\.g_tap\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> tap]} {
        set taps [expr {max($taps, $tap + 1)}]
    }
}
if {$taps == 0} {
    error "no tap slices found to seed the placement"
}

# The delay line holds one slot more than there are taps at 5 and 9 taps, so its registers are spread over columns of their own.
set slots 0
foreach inst [$block getInsts] {
    if {[regexp {^u_delay_line\.g_copy\[\d\]\.sample\[\d+\]\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> slot]} {
        set slots [expr {max($slots, $slot + 1)}]
    }
}
set rows {xx 0.83 xy 0.67 x 0.75 queue_north 0.58 line_north 0.52 line_south 0.48 queue_south 0.42 y 0.25 yx 0.33 yy 0.17 middle 0.5 south 0.1}
set fir_rows {xx xy yx yy}
set seeds {
    {^u_filter\.g_fir\[(\d)\]\.g_tap\[(\d+)\]}                fir          tap   free
    {^u_adapt\.u_gradient\.g_fir\[(\d)\]\.g_tap\[(\d+)\]}     fir          tap   free
    {^u_adapt\.u_tap_bank\.g_part\[(\d+)\]}                   part         tap   free
    {^u_adapt\.u_error_x\.g_replica\[(\d+)\]}                 x            tap   free
    {^u_adapt\.u_error_y\.g_replica\[(\d+)\]}                 y            tap   free
    {^u_adapt\.u_queue_north\.g_slot\[\d+\]\.g_tap\[(\d+)\]}  queue_north  tap   free
    {^u_adapt\.u_queue_south\.g_slot\[\d+\]\.g_tap\[(\d+)\]}  queue_south  tap   free
    {^u_delay_line\.g_copy\[0\]\.sample\[\d+\]\[(\d+)\]}      line_north   slot  held
    {^u_delay_line\.g_copy\[1\]\.sample\[\d+\]\[(\d+)\]}      line_south   slot  held
    {^u_filter\.(symbol\[0\]|symbol_valid)}                     line_north   pins  held
    {^u_filter\.symbol\[1\]}                                    line_south   pins  held
    {^u_filter\.g_output\[0\]}                                  x            east  free
    {^u_filter\.g_output\[1\]}                                  y            east  free
    {^u_adapt\.u_error_x}                                       x            east  free
    {^u_adapt\.u_error_y}                                       y            east  free
    {^(u_adapt\.u_lock|u_pilot)}                                middle       east  free
    {^(u_apb|u_regs|u_tap_ctrl|u_schedule)}                      south        mid   free
}

# Tap columns run between the macro channels, short of a 15 um east strip for the output trees and error units.
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] - [$core xMin] < $dbu} {
            set west [expr {max($west, [$box xMax])}]
        } else {
            set east [expr {min($east, [$box xMin])}]
        }
    }
}
set west [expr {double($west) / $dbu + 5.0}]
set east [expr {double($east) / $dbu - 5.0 - 15.0}]
set bottom [expr {double([$core yMin]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set place {}
set held {}
set seeded {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern row column hold} $seeds {
        if {![regexp $pattern $name -> first second]} {
            continue
        }
        switch $row {
            fir {set row [lindex $fir_rows $first]; set tap $second}
            part {set row [lindex $fir_rows [expr {$first / (2 * $taps)}]]; set tap [expr {$first % (2 * $taps) / 2}]}
            default {set tap $first}
        }
        switch $column {
            pins {set x [expr {double([$core xMax]) / $dbu - 3.0}]}
            east {set x [expr {$east + 7.5}]}
            mid {set x [expr {($west + $east) / 2}]}
            tap {set x [expr {$west + (min($tap, $taps - 1) + 0.5) * ($east - $west) / $taps}]}
            slot {set x [expr {$west + ($tap + 0.5) * ($east - $west) / $slots}]}
        }
        dict set place $inst [list $x [expr {$bottom + [dict get $rows $row] * $height}]]
        if {$hold eq "held"} {
            lappend held $inst
        }
        dict incr seeded $pattern
        break
    }
}
foreach {pattern row column hold} $seeds {
    puts "Seeds: [expr {[dict exists $seeded $pattern] ? [dict get $seeded $pattern] : 0}] registers by $pattern"
}

# Gates take the mean place of their seeded neighbours, over nets of up to 40 pins, in four rounds.
for {set round 0} {$round < 4} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $place $inst] || [$inst isFixed]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $place $neighbour]} {
                    lassign [dict get $place $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set found $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set place [dict merge $place $found]
}
expr {srand(1)}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    if {[dict exists $place $inst]} {
        lassign [dict get $place $inst] x y
    } else {
        set x [expr {($west + $east) / 2}]
        set y [expr {$bottom + $height / 2}]
    }
    $inst setLocation [expr {round(($x + 2.0 * rand() - 1.0) * $dbu)}] [expr {round(($y + 2.0 * rand() - 1.0) * $dbu)}]
    $inst setPlacementStatus PLACED
}
foreach inst $held {
    $inst setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -skip_initial_place

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
stitch_scan_chains

# ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, which hides its load from repair and from port buffering, so the hold is lifted while the nets are buffered. The fanout bound, which this session alone has, keeps every net of the scan enable tree under 64 loads.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_max_fanout 32 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > build/flow/place_paths.txt

write_db build/flow/place.odb
write_def build/flow/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} build/flow/place.v
