set_thread_count 4
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set configuration [expr {[info exists ::env(VIEWS_CONFIG)] ? $::env(VIEWS_CONFIG) : "aeq"}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set corners {ss ff}
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# The reference register may sit at most this far from the mean clock arrival at either corner. It shifts every port
# budget by its distance. The constraints pick the register nearest the mean, well under 1 ps from it, and sign-off
# allows the registers on port paths 30 ps on ASAP7, so 5 ps is a small share of that, while a delay counted from the
# clock port is a whole insertion off.
set tolerance 5.0

set checks 0
set failures 0

proc result {name ok text} {
    global checks failures mode
    incr checks
    puts "check_views: sdc $mode $name [expr {$ok ? "PASS" : "FAIL"}] ($text)"
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global checks failures mode
    if {$failures} {
        puts "check_views: sdc $mode FAIL ($failures of $checks checks failed)"
        exit 1
    }
    puts "check_views: sdc $mode PASS ($checks checks)"
    exit 0
}

proc ps {value} {
    return [format %.1f $value]
}

proc first {items {count 3}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text " and [expr {[llength $items] - $count}] more"
    }
    return $text
}

# FILES
if {$mode ni {func shift}} {
    result files 0 "VIEWS_MODE must name func or shift, not '$mode'"
    finish
}
set sdc_file $views/aeq_$mode.sdc
set missing {}
foreach view [list aeq.v aeq_ss.spef aeq_ff.spef aeq_$mode.sdc] {
    if {![file isfile $views/$view] || [file size $views/$view] == 0} {
        lappend missing $view
    }
}
result files [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing or empty in $views: $missing" : "netlist, both parasitics and $sdc_file"}]
if {[llength $missing]} {
    finish
}

# BUDGETS
# The mode's clock periods and port budgets from the sign-off configuration and its limits, first match binding.
if {[catch {exec python3 scripts/check_views_spec.py --mode $mode signoff/$configuration.limits.toml signoff/$configuration.toml} spec_text]} {
    result budgets 0 "cannot read the sign-off configuration: $spec_text"
    finish
}
set period {}
set budget_entries {}
foreach line [split $spec_text \n] {
    switch -- [lindex $line 0] {
        clock {
            dict set period [lindex $line 1] [expr {1000.0 * [lindex $line 2]}]
        }
        budget {
            lappend budget_entries [lrange $line 1 end]
        }
    }
}
result budgets [expr {[dict exists $period clk] && [dict exists $period pclk] && [llength $budget_entries]}] \
    "clk [ps [dict get $period clk]] ps, pclk [ps [dict get $period pclk]] ps, [llength $budget_entries] budget entries of $configuration"

# PORT PLAN
# The clock of each port, as the interface gives it.
proc port_clock {port} {
    if {$port in {scan_in[7] scan_out[7]} || [regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $port]} {
        return pclk
    }
    return clk
}

# {direction min max} in ps, or empty.
proc port_budget {port} {
    global budget_entries period
    foreach entry $budget_entries {
        lassign $entry pattern key low high
        if {![string match $pattern $port]} {
            continue
        }
        set scale [expr {[string match *_pct $key] ? [dict get $period [port_clock $port]] / 100.0 : 1000.0}]
        return [list [lindex [split $key _] 0] [expr {$low * $scale}] [expr {$high * $scale}]]
    }
    return {}
}

# DELAYS AS WRITTEN
# Every port delay of the view, from its text. A delay line in another form than the one write_sdc gives fails the
# check, because a reader could take it differently.
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^{}]+)\}\]((?: -(?:min|max|add_delay))*)(?: -reference_pin \[get_pins \{([^{}]+)\}\])? \[get_ports \{([^{}]+)\}\]$}
set file [open $sdc_file]
set lines [split [read $file] \n]
close $file
set delays {}
set unparsed {}
set count 0
foreach line $lines {
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
        continue
    }
    incr count
    if {![regexp $delay_pattern $line -> direction value clock options reference names]} {
        lappend unparsed [string range $line 0 119]
        continue
    }
    set sides {}
    foreach side {min max} {
        if {"-$side" in $options} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach port $names {
        foreach side $sides {
            dict lappend delays $port [list $direction $side $value $clock $reference]
        }
    }
}
result "delay lines" [expr {$count > 0 && [llength $unparsed] == 0}] \
    [expr {[llength $unparsed] ? "cannot parse [llength $unparsed] of $count, first: [lindex $unparsed 0]" : "$count lines on [dict size $delays] ports"}]

# DESIGN
# The block as the chip takes it: the netlist, the parasitics of each corner and the view itself.
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x32 fakeram_256x64} {
    read_lef $platform/lef/$lef.lef
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_verilog $views/aeq.v
if {[catch {link_design aeq} message]} {
    result design 0 "cannot link $views/aeq.v: $message"
    finish
}
foreach corner $corners {
    if {[catch {read_spef -corner $corner $views/aeq_$corner.spef} message]} {
        result design 0 "cannot read $views/aeq_$corner.spef: $message"
        finish
    }
}
if {[catch {read_sdc $sdc_file} message]} {
    result design 0 "cannot read $sdc_file: $message"
    finish
}
result design 1 "aeq.v, aeq_ss.spef and aeq_ff.spef with aeq_$mode.sdc"

# CLOCK ARRIVALS
# The arrival of the rising edge at each register of a clock, midway between early and late, at each corner. The SRAMs
# and any register that drives a clock are no sinks of the tree and are left out of the mean, as sign-off leaves them.
proc arrivals {clock} {
    global corners
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
            continue
        }
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "no rising arrival of $clock at [get_full_name $pin] at $corner"
            }
            dict set found [get_full_name $pin] $corner [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

set sinks {}
set means {}
foreach clock {clk pclk} {
    if {[catch {arrivals $clock} found]} {
        result "$clock arrivals" 0 $found
        finish
    }
    if {[dict size $found] == 0} {
        result "$clock arrivals" 0 "no register of $clock in the view"
        finish
    }
    dict set sinks $clock $found
    foreach corner $corners {
        set total 0.0
        dict for {pin times} $found {
            set total [expr {$total + [dict get $times $corner]}]
        }
        dict set means $clock $corner [expr {$total / [dict size $found]}]
    }
}

# PORTS BY CLOCK
# Each budgeted port needs one -min and one -max delay on its own clock at exactly the budget, counted from a register
# of that clock near the mean arrival. The reset pins are asynchronous and bounded by their own maximum delay, so they
# take a zero delay on their clock without a budget or reference.
foreach group {clk pclk resets} {
    set problems($group) {}
    set budgeted($group) 0
    set delay_count($group) 0
    set unreferenced($group) 0
    set references($group) {}
}
set resets {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set clock [port_clock $port]
    set budget [port_budget $port]
    set found [expr {[dict exists $delays $port] ? [dict get $delays $port] : {}}]
    if {$port in {rst_n presetn}} {
        set ok [expr {[llength $found] == 2}]
        foreach delay $found {
            lassign $delay kind side value delay_clock reference
            if {$kind ne "input" || $value != 0 || $delay_clock ne $clock || $reference ne ""} {
                set ok 0
            }
        }
        lappend resets "$port on $clock"
        if {!$ok} {
            lappend problems(resets) "$port has [expr {[llength $found] ? "'[join $found {; }]'" : "no delay"}]"
        }
        continue
    }
    if {![llength $budget]} {
        if {[llength $found]} {
            lappend problems($clock) "$port has a delay but no budget"
        }
        continue
    }
    lassign $budget kind low high
    incr budgeted($clock)
    foreach side {min max} {
        set wanted [expr {$side eq "min" ? $low : $high}]
        set matching [lsearch -all -inline -index 1 $found $side]
        if {[llength $matching] != 1} {
            lappend problems($clock) "$port has [llength $matching] -$side delays"
            continue
        }
        lassign [lindex $matching 0] delay_kind - value delay_clock reference
        incr delay_count($clock)
        if {$delay_kind ne $kind || $direction ne $kind} {
            lappend problems($clock) "$port ($direction) has an $delay_kind delay, budget for an $kind"
        }
        if {abs($value - $wanted) > 0.01} {
            lappend problems($clock) "$port -$side [ps $value] ps, budget [ps $wanted] ps"
        }
        if {$delay_clock ne $clock} {
            lappend problems($clock) "$port on $delay_clock, not $clock"
        }
        if {$reference eq ""} {
            incr unreferenced($clock)
        } elseif {![dict exists $sinks $clock $reference]} {
            lappend problems($clock) "$port -$side counts from $reference, not a register of $clock"
        } elseif {$reference ni $references($clock)} {
            lappend references($clock) $reference
        }
    }
}

# One line for each clock, with the distance of its references from the mean at the worse corner.
foreach clock {clk pclk} {
    if {$unreferenced($clock)} {
        lappend problems($clock) "$unreferenced($clock) delays without a reference pin, so they count from the clock port"
    }
    set worst ""
    foreach reference $references($clock) {
        foreach corner $corners {
            set time [dict get $sinks $clock $reference $corner]
            set mean [dict get $means $clock $corner]
            set distance [expr {abs($time - $mean)}]
            puts "check_views: sdc $mode $clock reference $reference at $corner [ps $time] ps, mean [ps $mean] ps over [dict size [dict get $sinks $clock]] registers"
            if {$worst eq "" || $distance > [lindex $worst 0]} {
                set worst [list $distance $corner]
            }
        }
    }
    if {$worst ne "" && [lindex $worst 0] > $tolerance} {
        lappend problems($clock) "reference [ps [lindex $worst 0]] ps from the mean, more than [ps $tolerance] ps"
    }
    if {$budgeted($clock) == 0} {
        lappend problems($clock) "no budgeted port"
    }
    set count [llength $references($clock)]
    set text "$budgeted($clock) ports, $delay_count($clock) of [expr {2 * $budgeted($clock)}] delays, $count reference [expr {$count == 1 ? "pin" : "pins"}]"
    if {$worst ne ""} {
        append text ", worst [format %.2f [lindex $worst 0]] ps from the mean at [lindex $worst 1]"
    }
    if {[llength $problems($clock)]} {
        append text ": [first $problems($clock)]"
    }
    result $clock [expr {[llength $problems($clock)] == 0}] $text
}
result resets [expr {[llength $resets] == 2 && [llength $problems(resets)] == 0}] \
    "[join $resets {, }], 0 ps, asynchronous, without budget or reference[expr {[llength $problems(resets)] ? ": [first $problems(resets)]" : ""}]"

finish
