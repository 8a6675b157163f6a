if {![info exists db]} {
    set db build/flow/final.odb
}
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
