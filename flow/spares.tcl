# SPARE CELLS
# Groups of spare gates on a grid over the rows, for fixes in metal alone. Every input is tied low by the group's own
# tie cells and every output is left open. The flip-flop takes clk, so that a fix that uses it gets a balanced clock,
# and it stays out of the scan chains with SI and SE tied low. The cells are placed before global placement and fixed.
set spare_kinds {
    inverter    INVx1_ASAP7_75t_L
    inverter    INVx2_ASAP7_75t_L
    buffer      BUFx2_ASAP7_75t_L
    nand2       NAND2x1_ASAP7_75t_L
    nor2        NOR2x1_ASAP7_75t_L
    aoi21       AOI21x1_ASAP7_75t_L
    oai21       OAI21x1_ASAP7_75t_L
    aoi22       AOI22x1_ASAP7_75t_L
    oai22       OAI22x1_ASAP7_75t_L
    mux2        AO22x1_ASAP7_75t_L
    xor2        XOR2x1_ASAP7_75t_L
    flop        SDFHx1_ASAP7_75t_L
}

# Fixed cells, macros and blockages, as boxes that a spare cell may not overlap.
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_free {x_low x_high y_low y_high} {
    foreach box $::spare_boxes {
        lassign $box left bottom right top
        if {$left < $x_high && $right > $x_low && $bottom < $y_high && $top > $y_low} {
            return 0
        }
    }
    return 1
}

# The first free place at or east of x in the row, on the site grid, or "" if the row has none.
proc spare_slot {row x width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $site)) * $site}]
    while {$x + $width <= [$box xMax]} {
        if {[spare_free $x [expr {$x + $width}] [$box yMin] [$box yMax]]} {
            return $x
        }
        incr x $site
    }
    return ""
}

proc insert_spare_cells {pitch} {
    global spare_kinds
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set columns [expr {max(1, round([$core dx] / ($pitch * $dbu)))}]
    set lines [expr {max(1, round([$core dy] / ($pitch * $dbu)))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]
    set ::spare_boxes [spare_obstacles]
    set groups 0
    set area 0.0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]

            # The two rows nearest the grid point take the group, half in each. Where the point lies beyond the rows' ends,
            # as beside the macros, the group moves along its row to the first place clear of the channel.
            set candidates {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set low [expr {[$box xMin] + round(6.0 * $dbu)}]
                set high [expr {[$box xMax] - round(11.0 * $dbu)}]
                if {$low > $high} {
                    continue
                }
                set at [expr {min(max($x, $low), $high)}]
                set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + abs($at - $x)}]
                lappend candidates [list $distance $row $at]
            }
            set candidates [lsort -integer -index 0 $candidates]
            if {[llength $candidates] < 2 || [lindex $candidates 0 0] > 12 * $dbu} {
                continue
            }
            set rows [list [lindex $candidates 0 1] [lindex $candidates 1 1]]
            set starts [list [lindex $candidates 0 2] [lindex $candidates 1 2]]

            # Each group has two tie cells, one for each row.
            set members {}
            foreach {kind master_name} $spare_kinds {
                lappend members $kind $master_name
            }
            set half [expr {[llength $members] / 4}]
            set placed_members {}
            set ok 1
            set index 0
            foreach row $rows start $starts part [list [lrange $members 0 [expr {2 * $half - 1}]] [lrange $members [expr {2 * $half}] end]] {
                set cursor [expr {$start - round(2.5 * $dbu)}]
                set row_members [concat [list tie TIELOx1_ASAP7_75t_L] $part]
                foreach {kind master_name} $row_members {
                    set master [[ord::get_db] findMaster $master_name]
                    set slot [spare_slot $row $cursor [$master getWidth]]
                    if {$slot eq "" || $slot - $cursor > 6 * $dbu} {
                        set ok 0
                        break
                    }
                    lappend placed_members [list $kind $master $row $slot]
                    set cursor [expr {$slot + [$master getWidth]}]
                    # The cell is put down at once, so that the next one sees it.
                    set name [format "spare_%d_%d_%s_%d" $column $line $kind $index]
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $slot [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    lappend ::spare_boxes [list $slot [[$row getBBox] yMin] [expr {$slot + [$master getWidth]}] [[$row getBBox] yMax]]
                    lset placed_members end [list $kind $inst]
                    incr index
                }
                if {!$ok} {
                    break
                }
            }
            if {!$ok} {
                foreach member $placed_members {
                    if {[llength $member] == 2} {
                        odb::dbInst_destroy [lindex $member 1]
                    }
                }
                set ::spare_boxes [spare_obstacles]
                puts "Spares: no room for the group at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um"
                continue
            }

            # TIES AND CLOCK
            set tie_net ""
            foreach member $placed_members {
                lassign $member kind inst
                set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
                if {$kind eq "tie"} {
                    set tie_net [odb::dbNet_create $block "[$inst getName]_low"]
                    [$inst findITerm L] connect $tie_net
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect [[$block findBTerm clk] getNet]
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            incr groups
        }
    }
    global_connect

    # Repair may not touch the gates. The tree builder stops at a flip-flop that may not be touched, so the flip-flops stay free.
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "Spares: %d groups on a %d x %d grid (%.1f x %.1f um), %.1f um2 with their tie cells" $groups $columns $lines \
        [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $area]
}
