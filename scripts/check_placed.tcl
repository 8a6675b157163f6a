if {![info exists start_db]} {
    set start_db build/flow/place.odb
}
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "check_placed: $name PASS ($text)"
    } else {
        puts "check_placed: $name FAIL ($text)"
        incr failures
    }
}

# QUERIES AND EXCEPTIONS
# While the SDC is read, every object query that finds nothing and every path exception is recorded.
set empty_queries {}
set exceptions {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command _sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [_sdc_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename $command _sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set points {}
        for {set index 0} {$index < [llength $args] - 1} {incr index} {
            if {[lindex $args $index] in {-from -to -through}} {
                lappend points [lindex $args $index] [lindex $args [incr index]]
            }
        }
        lappend ::exceptions [list COMMAND $points]
        return [_sdc_COMMAND {*}$args]
    }]
}
source flow/setup.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_max_delay set_false_path set_multicycle_path} {
    rename $command {}
    rename _sdc_$command $command
}
result queries [expr {[llength $empty_queries] == 0}] "[llength $empty_queries] find nothing [lrange $empty_queries 0 2]"

estimate_parasitics -placement
set idle {}
foreach exception $exceptions {
    lassign $exception command points
    if {[catch {with_output_to_variable text {report_checks -path_delay max -unconstrained -format end {*}$points}}] \
            || [string match "*No paths found*" $text]} {
        lappend idle "$command [lmap item $points {expr {[string match -* $item] ? $item : [lmap object $item {get_name $object}]}}]"
    }
}
result exceptions [expr {[llength $idle] == 0}] "[llength $exceptions] exceptions, [llength $idle] match no path [lrange $idle 0 1]"

# CONSTRAINED ENDPOINTS
with_output_to_variable setup_text {check_setup -verbose}
set warnings [regexp -all -line {^Warning} $setup_text]
result check_setup [expr {$warnings == 0}] "$warnings warnings[expr {$warnings ? ": [string trim $setup_text]" : ""}]"

# PLACEMENT
set placement_ok [expr {![catch {check_placement -verbose} message]}]
result placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set fault ""
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "not fixed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set fault "outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        set fault "off the manufacturing grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set fault "overlaps another macro"
        }
    }
    lappend boxes $box
    if {$fault ne ""} {
        lappend bad_macros "[$inst getName] $fault"
    }
}
result macros [expr {[llength $boxes] == 4 && [llength $bad_macros] == 0}] "[llength $boxes] macros [lrange $bad_macros 0 1]"

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's shapes form one grid.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set grid_ok 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        set grid_ok 0
        puts $message
    }
}
result supplies [expr {[llength $open_pins] == 0 && $grid_ok}] "[llength $open_pins] supply pins unconnected [lrange $open_pins 0 2], grid [expr {$grid_ok ? {connected} : {broken}}]"

if {$failures} {
    puts "check_placed: FAIL ($failures)"
    exit 1
}
puts "check_placed: PASS"
