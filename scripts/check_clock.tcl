if {![info exists start_db]} {
    set start_db build/flow/final.odb
}
if {![info exists spef]} {
    set spef build/flow/final_ss.spef
}
set insertion_limit 350.0
set skew_limit 80.0

set corners {ss}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# SINKS
# Every flop clock pin on clk and the clock pin of every SRAM. The sign-off command leaves the SRAM pins out of its figures, so they are taken here by name.
set block [ord::get_db_block]
set sinks [all_registers -clock clk -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk]
    }
}

# ARRIVALS
# Insertion is the late arrival of the rising edge, with the SDC's derates. Skew is the spread of the arrivals taken midway between early and late, as the port budgets take them, so that the derates do not count twice.
set latest ""
set earliest ""
set insertion 0.0
set count 0
set missing {}
foreach pin $sinks {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend missing [get_full_name $pin]
        continue
    }
    incr count
    set middle [expr {($early + $late) / 2.0}]
    if {$late > $insertion} {
        set insertion $late
        set insertion_pin [get_full_name $pin]
    }
    if {$latest eq "" || $middle > [lindex $latest 0]} {
        set latest [list $middle [get_full_name $pin]]
    }
    if {$earliest eq "" || $middle < [lindex $earliest 0]} {
        set earliest [list $middle [get_full_name $pin]]
    }
}
set skew [expr {$count ? [lindex $latest 0] - [lindex $earliest 0] : 0.0}]

puts [format "check_clock: %d sinks at SS, insertion %.1f ps at %s (limit %.0f)" $count $insertion $insertion_pin $insertion_limit]
puts [format "check_clock: skew %.1f ps, from %.1f ps at %s to %.1f ps at %s (limit %.0f)" $skew \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] $skew_limit]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        with_output_to_variable text {report_arrival -digits 3 [get_pins [$inst getName]/clk]}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts [format "check_clock: SRAM %s at %.1f ps" [$inst getName] [expr {($early + $late) / 2.0}]]
        }
    }
}

set failures {}
if {[llength $missing]} {
    lappend failures "[llength $missing] sinks without a clk arrival [lrange $missing 0 2]"
}
if {$count == 0} {
    lappend failures "no sink found"
}
if {$insertion > $insertion_limit} {
    lappend failures "insertion over the limit"
}
if {$skew > $skew_limit} {
    lappend failures "skew over the limit"
}
if {[llength $failures]} {
    puts "check_clock: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_clock: PASS"
