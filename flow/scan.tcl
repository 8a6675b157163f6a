# SCAN TWINS
# DFFHQNxN becomes SDFHxN of the same flavour. Both store the data and drive it inverted on QN, so the swap keeps the function.
proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavour]
}

# NETS
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# SWAP
# The layout tool has no scan commands, so each flop is replaced by its twin with the same name, place and nets. SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "Scan: $count flip-flops swapped"
}

# CHAIN ORDER
# Units that a chain keeps together. The first stage of each synchronizer (aeq_sync) is followed by its own second stage, so that no chain ends on it and its QN reaches no other flip-flop.
proc chain_units {flops} {
    set seconds {}
    foreach inst $flops {
        if {[regexp {^(.*)\.second_stage} [$inst getName] -> prefix]} {
            dict set seconds $prefix $inst
        }
    }
    set units {}
    set taken {}
    foreach inst $flops {
        if {[regexp {^(.*)\.first_stage} [$inst getName] -> prefix] && [dict exists $seconds $prefix]} {
            set second [dict get $seconds $prefix]
            lappend units [list $inst $second]
            dict set taken $inst 1
            dict set taken $second 1
        }
    }
    foreach inst $flops {
        if {![dict exists $taken $inst]} {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Serpentine through a strip: up its west half and back down its east half, in bands 5 um high, so that a chain starts and ends near the south pins.
proc strip_order {units} {
    set xs [lsort -real [lmap unit $units {lindex [unit_location $unit] 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {int($y / 5.0)}]
        if {$x < $split} {
            set key [expr {$band * 2.0e6 + ($band % 2 ? -$x : $x)}]
        } else {
            set key [expr {1.0e9 - $band * 2.0e6 + ($band % 2 ? $x : -$x)}]
        }
        lappend keyed [list $key $unit]
    }
    return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# The constant that drove a scan output until stitching goes, with its buffers and tie cell.
proc remove_constant_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
}

# STITCH
# Seven chains on clk, cut from west to east into strips of equal length, and one chain on pclk for the APB front end.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set domains {}
    foreach clock {clk pclk} {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                lappend flops $inst
            }
        }
        dict set domains $clock [chain_units $flops]
    }

    set core_units [lsort -real -index 0 [lmap unit [dict get $domains clk] {list [lindex [unit_location $unit] 0] $unit}]]
    set core_units [lmap pair $core_units {lindex $pair 1}]
    set core_chains 7
    set total [flop_count $core_units]
    set chains {}
    set strip {}
    set done 0
    foreach unit $core_units {
        lappend strip $unit
        incr done [llength $unit]
        if {$done >= $total * ([llength $chains] + 1) / $core_chains && [llength $chains] < $core_chains - 1} {
            lappend chains [strip_order $strip]
            set strip {}
        }
    }
    lappend chains [strip_order $strip]
    lappend chains [strip_order [dict get $domains pclk]]

    set index 0
    foreach chain $chains {
        set previous [port_net "scan_in\[$index\]"]
        set length 0
        foreach unit $chain {
            foreach inst $unit {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
                incr length
            }
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        remove_constant_driver $old
        puts "Scan: chain $index has $length flip-flops"
        incr index
    }
}
