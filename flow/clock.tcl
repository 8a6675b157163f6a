set start_db build/flow/place.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# The blockages along the macro pin edges turn soft, so that hold buffers can stand next to the SRAM pins. A soft
# blockage lets the legalizer put any cell there too, so a grade with soft_channels off keeps them hard.
if {$soft_channels} {
    foreach blockage [$block getBlockages] {
        $blockage setSoft
    }
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their clock pins leave the clock net while the tree is built and join a leaf of the register tree after it.
# Where a clock gate drives the SRAM, the gate's clock pin does so instead, and it joins the tree above a leaf buffer, so that the gate's delay takes the place of the buffers'.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set pin [[$iterm getInst] findITerm CLK]
            }
        }
        lappend sram_pins $pin
        $pin disconnect
    }
}

# TREE
# A root buffer at the clock pin and the builder below it, balancing gated against free branches. Leaf clusters take at most 20 sinks. The builder's own wire rule is off, because the rule below covers the upper levels.
set clock_port [$block findBTerm clk]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 20 -apply_ndr none {*}$clock_tree_options

# ROOT BUFFER
# The root buffer goes to the row nearest the clock pin, so that the tree starts at the south-west corner.
set root_net [$clock_port getNet]
set root ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    error "no root buffer on the clk net"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {[$pin_box xMin] - [[$root getMaster] getWidth] / 2}] [$core yMin]
puts "Clock: root buffer [$root getName] at [format {%.2f %.2f} [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]] um"

# Leaves are the nets of the tree whose loads are flop clock pins. A leaf qualifies for an SRAM if its buffers lead back to the clk port with no clock gate on the way.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ungated_leaf {net} {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0} {
        return 0
    }
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
        if {[ungated_leaf $net]} {
            lappend leaves $net
        }
    }
}
if {[llength $leaves] == 0} {
    error "no ungated leaf of the clock tree found"
}

set sram_gates {}
foreach pin $sram_pins {
    set box [$pin getBBox]
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {[[[$pin getInst] getMaster] isBlock]} {
        $pin connect $best
        puts [format "Clock: %s hangs on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] [expr {$best_distance / $dbu}]]

        # An SRAM clock pin loads as much as twenty flops, so the leaf driver takes the strongest tree buffer to keep the slew at its other sinks.
        [driver_of $best] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    } else {
        # An ICGx1 takes about 140 ps at SS into an SRAM clock pin, so the gate becomes an ICGx4 (about 60 ps), and it
        # hangs two buffers above the leaf, whose delay it takes the place of.
        set above $best
        for {set level 0} {$level < 2} {incr level} {
            set driver [driver_of $above]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                break
            }
            set above [[$driver findITerm A] getNet]
        }
        [$pin getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
        $pin connect $above
        lappend sram_gates [$pin getInst]
        puts [format "Clock: gate %s hangs on %s, %d levels above the leaf %s %.1f um away" [[$pin getInst] getName] [$above getName] $level [$best getName] [expr {$best_distance / $dbu}]]
    }
}

# WIRE RULE
# Nets above the leaves get double width and spacing on the clock layers. The leaf nets keep the default rule, because they reach into the rows. A net above the leaves keeps the rule where an SRAM clock gate hangs on it.
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
set upper 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" && [llength [$net getBTerms]] == 0} {
        continue
    }
    set tree_net 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $sram_gates} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A" && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"
                && [[[[$iterm getInst] findITerm Y] getNet] getSigType] eq "CLOCK"} {
            set tree_net 1
        } else {
            set leaf 1
        }
    }
    if {$tree_net && !$leaf} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr upper
    }
}
puts "Clock: $upper nets above the leaves take double width and spacing"

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# REPAIR
# Both corners are repaired at once. scan_en is left free here, so that hold on the scan paths, which only the shift mode times, is repaired too. Hold keeps a margin of 15 ps, because routing took 5 ps of a 10 ps margin and flat timing at the level above reads hold a few picoseconds worse.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
if {$setup_repair_slvt} {
    allow_slvt
    repair_timing -setup {*}$setup_repair_options
    set_dont_use *_SL
    repair_timing -hold -hold_margin 15
} else {
    repair_timing -setup -hold -hold_margin 15
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > build/flow/clock_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > build/flow/clock_hold_paths.txt

write_db build/flow/clock.odb
write_def build/flow/clock.def
