if {![info exists db]} {
    set db build/flow/final.odb
}
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_middle {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell named $name"
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# PLAN
# SPARE_PLAN names a file with one gate a line: its name, the kind of spare, and the cells and gates that it connects
# to, whose middles are averaged. In file order, each gate takes the nearest spare of its kind that no earlier gate
# took. A gate named as an anchor counts at the spare it took in this pass, or in the last pass if it comes later; a gate
# with no placed anchor waits for the others. Passes repeat until the choice settles.
proc plan_pass {block gates previous} {
    set taken {}
    set chosen {}
    set lines {}
    set queue $gates
    set deferred {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        set anchors [lassign $entry gate kind]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach anchor $anchors {
            if {[dict exists $chosen $anchor]} {
                set anchor [dict get $chosen $anchor]
            } elseif {[dict exists $previous $anchor]} {
                set anchor [dict get $previous $anchor]
            } elseif {[regexp {^[GF]\d+$} $anchor]} {
                continue
            }
            lassign [cell_middle $block $anchor] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count == 0} {
            if {[lsearch -exact $deferred $gate] >= 0} {
                error "gate $gate has no anchor that is placed"
            }
            lappend deferred $gate
            lappend queue $entry
            continue
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set best ""
        foreach inst [$block getInsts] {
            if {![regexp "^spare_\\d+_\\d+_${kind}_\\d+\$" [$inst getName]] || [lsearch -exact $taken [$inst getName]] >= 0} {
                continue
            }
            lassign [cell_middle $block [$inst getName]] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$inst getName]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare $kind for $gate"
        }
        lappend taken $best
        dict set chosen $gate $best
        lappend lines [format "%-6s %-9s %-28s %6.2f um from %.2f %.2f" $gate $kind $best $best_distance $x $y]
    }
    return [list $chosen $lines]
}

if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    set gates {}
    set handle [open $::env(SPARE_PLAN)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} {
            lappend gates $line
        }
    }
    close $handle
    set chosen {}
    set settled 0
    for {set pass 1} {$pass <= 8 && !$settled} {incr pass} {
        lassign [plan_pass $block $gates $chosen] next lines
        set settled [expr {$next eq $chosen}]
        set chosen $next
    }
    if {!$settled} {
        error "the spare choice did not settle in 8 passes"
    }
    puts "Spare plan settled in pass [expr {$pass - 1}]:"
    foreach line $lines {
        puts $line
    }
    if {[info exists ::env(SPARE_OUT)] && $::env(SPARE_OUT) ne ""} {
        set handle [open $::env(SPARE_OUT) w]
        puts $handle "# Written by scripts/nearest_spares.tcl from $::env(SPARE_PLAN) and [file tail $db]; do not edit."
        puts $handle [join $lines "\n"]
        close $handle
    }
    exit
}

# POINT
# SPARE_AT is a point, "x y" in um, or the name of a cell, whose middle counts.
set at [string trim $::env(SPARE_AT)]
if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)$} $at -> x y]} {
    set label [format "%.2f %.2f um" $x $y]
} else {
    set inst [$block findInst $at]
    if {$inst eq "NULL"} {
        error "no cell named $at"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set label [format "%s at %.2f %.2f um" $at $x $y]
}

# NEAREST OF EACH KIND
# Spare cells are named spare_COLUMN_LINE_KIND_INDEX. The distance is Manhattan, as a wire would run.
set best {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set key $kind/[[$inst getMaster] getName]
    if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
        dict set best $key [list $distance $inst]
    }
}
if {[dict size $best] == 0} {
    error "no spare cells in $db"
}
puts "Nearest spares to $label:"
foreach key [lsort [dict keys $best]] {
    lassign [dict get $best $key] distance inst
    set box [$inst getBBox]
    puts [format "  %-28s %-22s %6.2f um  at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $distance \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
