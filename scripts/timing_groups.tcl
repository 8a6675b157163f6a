set start_db $::env(TIMING_DB)
set sdc_file $::env(TIMING_SDC)
source flow/setup.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
set report [open $::env(TIMING_REPORT) w]

# UNITS AND STAGES
# A failing endpoint is counted in the unit that holds its register and in the pipeline stage whose edge that register is.
set stages {
    {^u_delay_line\.g_copy\[\d+\]\.sample}               S
    {^u_filter\.g_fir\[\d+\]\.g_tap\[\d+\]\.u_product}     F1
    {^u_filter\.g_output\[\d+\]\.g_part\[\d+\]\.(u_sum_tree|f1_)} F2
    {^u_filter\.g_output\[\d+\]\.g_part\[\d+\]\.f3_}       F3
    {^u_filter\.symbol}                                   F4
    {^u_adapt\.u_error_[xy]\.e1_}                         E1
    {^u_adapt\.u_error_[xy]\.e2_}                         E2
    {^u_adapt\.u_error_[xy]\.g_replica}                   E3
    {^u_adapt\.u_gradient\..*\.g1_}                       G1
    {^u_adapt\.u_gradient\..*\.g2_}                       G2
    {^u_adapt\.u_tap_bank\.g_part\[\d+\]\.tap}            T
    {^u_adapt\.u_queue_}                                  queue
    {^u_adapt\.u_lock\.}                                  lock
}

proc clean {name} {
    string map {\\ ""} $name
}

proc stage_of {name} {
    foreach {pattern stage} $::stages {
        if {[regexp $pattern $name]} {
            return $stage
        }
    }
    return control
}

proc unit_of {name} {
    if {![string match */* $name]} {
        return port
    }
    set parts [split [lindex [split $name /] 0] .]
    if {[lindex $parts 0] eq "u_adapt" && [llength $parts] > 2} {
        return [regsub {_[xy]$|_(north|south)$} "u_adapt.[lindex $parts 1]" {_*}]
    }
    if {[llength $parts] == 1} {
        return top
    }
    return [lindex $parts 0]
}

# A bus of endpoints counts once among the worst paths: bit indices and register copies are dropped from its name.
proc bus_of {name} {
    regsub -all {\[\d+\]} [regsub -all {_copy\d+} [regsub {\$_[A-Z_]+_} $name ""] ""] {[*]}
}

proc ps {value} {
    format %.1f $value
}

# PATH ANATOMY
# Cell delay runs from a cell's input to its output, wire delay from an output to the next input.
proc anatomy {path_end} {
    set points [get_property $path_end points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set direction [get_property $pin direction]
        if {$previous ne ""} {
            lassign $previous previous_direction previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {$previous_direction eq "input" && $direction eq "output"} {
                incr cells
                set cell_delay [expr {$cell_delay + $step}]
            } elseif {$previous_direction eq "output" && $direction eq "input"} {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        if {$direction eq "output"} {
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]]
            set fanout [expr {max($fanout, $loads)}]
        }
        set previous [list $direction $arrival]
    }
    list $cells $cell_delay $wire_delay $fanout
}

# The launch and capture latencies are the times at the clock pins of the two registers in the expanded report, with
# the reconvergence credit added to the capture side, so that their difference is the skew that the path sees.
proc latencies {start end} {
    with_output_to_variable text {
        report_checks -path_delay max -corner ss -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded -digits 1
    }
    set times [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+\S+/CLK\s} $text]
    set period [get_property [get_clocks clk] period]
    set launch [expr {[llength $times] >= 2 ? [lindex $times 1] : 0.0}]
    set capture [expr {[llength $times] >= 4 ? [lindex $times 3] - $period : 0.0}]
    set credit 0.0
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
    list $launch [expr {$capture + $credit}]
}

# Every cause that takes a share of the period is named, the largest first: logic depth when the cells alone take
# over 80% of the core period, clock arrival when the capture register sees the clock over 20 ps before the launch
# register, wire when the wires take over 20% of the path, fan-out over 16 loads on one net.
proc cause {cell_delay wire_delay fanout skew} {
    set period [get_property [get_clocks clk] period]
    set causes {}
    if {$cell_delay > 0.8 * $period} {
        lappend causes [list $cell_delay "logic depth"]
    }
    if {$skew < -20.0} {
        lappend causes [list [expr {-$skew}] "clock arrival"]
    }
    if {$wire_delay > 0.2 * ($cell_delay + $wire_delay)} {
        lappend causes [list $wire_delay wire]
    }
    if {$fanout > 16} {
        lappend causes [list 0 fan-out]
    }
    if {![llength $causes]} {
        return "logic depth"
    }
    join [lmap item [lsort -real -decreasing -index 0 $causes] { lindex $item 1 }] " + "
}

# SUMMARY BY CORNER
puts $report "Constraints: $sdc_file"
puts $report "Database: $start_db"
foreach corner {ss ff} {
    puts $report ""
    puts $report "CORNER $corner"
    foreach side {max min} check {setup hold} {
        set failing [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        set units {}
        set stage_counts {}
        foreach path_end $failing {
            set slack [get_property $path_end slack]
            set total [expr {$total + $slack}]
            set name [clean [get_full_name [get_property $path_end endpoint]]]
            foreach {key group} [list units [unit_of $name] stage_counts [stage_of $name]] {
                if {![dict exists [set $key] $group]} {
                    dict set $key $group [list 0 0.0 0.0]
                }
                lassign [dict get [set $key] $group] count group_worst group_total
                dict set $key $group [list [incr count] [expr {min($group_worst, $slack)}] [expr {$group_total + $slack}]]
            }
        }
        set worst_all [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            get_property $path_end slack
        }]]
        set worst_all [ps $worst_all]
        puts $report [format "%s: WNS %s ps, TNS %.1f ps, %d failing endpoints" $check $worst_all $total [llength $failing]]
        foreach {key title} {units unit stage_counts stage} {
            foreach group [lsort [dict keys [set $key]]] {
                lassign [dict get [set $key] $group] count group_worst group_total
                puts $report [format "  %-6s %-22s %6d endpoints, worst %8.1f ps, total %10.1f ps" $title $group $count $group_worst $group_total]
            }
        }
    }
}

# WORST SLACK BY UNIT AND STAGE
# Every endpoint within 200 ps of failing counts, so that a unit that meets its clock still shows its margin.
puts $report ""
puts $report "WORST SETUP SLACK BY UNIT AND STAGE AT SS (endpoints under 200 ps)"
set units {}
set stage_worst {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    set slack [get_property $path_end slack]
    set name [clean [get_full_name [get_property $path_end endpoint]]]
    foreach {key group} [list units [unit_of $name] stage_worst [stage_of $name]] {
        if {![dict exists [set $key] $group] || [lindex [dict get [set $key] $group] 0] > $slack} {
            dict set $key $group [list $slack [clean [get_full_name [get_property $path_end startpoint]]] $name]
        }
    }
}
foreach {key title} {units unit stage_worst stage} {
    foreach group [lsort [dict keys [set $key]]] {
        lassign [dict get [set $key] $group] slack start end
        puts $report [format "  %-6s %-22s %8.1f ps  %s -> %s" $title $group $slack $start $end]
    }
}

# WORST DISTINCT PATHS
set count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 20}]
puts $report ""
puts $report "WORST $count DISTINCT SETUP PATHS AT SS (one per endpoint bus)"
puts $report "Delays in ps: cells and wires along the path, the largest fan-out on it, and the clock latency at the launch and capture registers."
puts $report [format "%8s %5s %4s %7s %7s %4s %7s %7s  %-28s %s" slack stage cells cell wire fan launch capture cause "start -> end"]
set seen {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [clean [get_full_name [get_property $path_end endpoint]]]
    set bus [bus_of $end]
    if {[dict exists $seen $bus]} {
        continue
    }
    dict set seen $bus 1
    set start [clean [get_full_name [get_property $path_end startpoint]]]
    lassign [anatomy $path_end] cells cell_delay wire_delay fanout
    lassign [latencies $start $end] launch capture
    set skew [expr {$capture - $launch}]
    puts $report [format "%8s %5s %4d %7.1f %7.1f %4d %7.1f %7.1f  %-28s %s -> %s" [ps [get_property $path_end slack]] [stage_of $end] \
        $cells $cell_delay $wire_delay $fanout $launch $capture [cause $cell_delay $wire_delay $fanout $skew] $start $end]
    if {[dict size $seen] >= $count} {
        break
    }
}

# SYMBOL OUTPUTS
# The output budget counts from the mean clock arrival, so the arrival at the pin is the register's latency plus its clock-to-output and wire.
puts $report ""
puts $report "SYMBOL OUTPUTS AT SS"
foreach path_end [find_timing_paths -path_delay max -corner ss -to [get_ports symbol_*] -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    puts $report [format "  %-16s slack %7s ps, register output at %6.1f ps, pin at %6.1f ps, from %s" \
        [clean [get_full_name [get_property $path_end endpoint]]] [ps [get_property $path_end slack]] $first $last \
        [clean [get_full_name [get_property $path_end startpoint]]]]
}
close $report
