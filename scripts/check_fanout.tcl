if {![info exists db]} {
    set db build/flow/place.odb
}
if {![info exists limit]} {
    set limit 24
}
read_db $db
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CLOCK DOMAIN
# A register belongs to clk if its clock pin leads back to the clk port through buffers, inverters and clock gates.
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[is_repeater $driver]} {
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set iterm $pin
                }
            }
        } else {
            return ""
        }
    }
}

# LOADS
# Input pins and output ports reached through buffers and inverters.
proc load_count {net} {
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        incr count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [output_of $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } else {
                incr count
            }
        }
    }
    return $count
}

set registers 0
set worst 0
set over {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[clock_source $clock_pin] ne "clk"} {
        continue
    }
    incr registers
    set out [output_of $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
        continue
    }
    set loads [load_count [$out getNet]]
    set worst [expr {max($worst, $loads)}]
    if {$loads > $limit} {
        lappend over [list $loads [$inst getName]]
    }
}

puts "check_fanout: $registers clk registers, largest load count $worst, limit $limit"
foreach item [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
    puts "  [lindex $item 0] loads: [lindex $item 1]"
}
if {$registers == 0} {
    puts "check_fanout: FAIL (no clk register found)"
    exit 1
}
if {[llength $over]} {
    puts "check_fanout: FAIL ([llength $over] registers over $limit loads)"
    exit 1
}
puts "check_fanout: PASS"
