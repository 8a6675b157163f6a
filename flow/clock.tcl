set start_db build/flow/place.odb
source flow/setup.tcl

set block [ord::get_db_block]

# CHANNELS
# The blockages along the macro pin edges turn soft, so that hold buffers can stand next to the SRAM pins.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their clock pins leave the clock net while the tree is built and join a leaf of the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# TREE
# A root buffer at the clock pin and the builder below it, balancing gated against free branches.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_size 20 {*}$clock_tree_options

# A leaf qualifies if its buffers lead back to the clk port with no clock gate on the way.
proc ungated_leaf {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

foreach pin $sram_pins {
    set box [$pin getBBox]
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set leaf 0
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$leaf && $distance < $best_distance && [ungated_leaf $net]} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts "Clock: [[$pin getInst] getName] hangs on [$best getName]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold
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

write_db build/flow/clock.odb
write_def build/flow/clock.def
