read_db build/flow/place.odb
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# REGISTER COPIES
# The register with the most synthesis copies takes back the loads of all of them, as if it had never been copied.
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_copy[0-9]+(\$.*)$} [$inst getName] -> stem suffix]} {
        dict lappend copies "$stem$suffix" $inst
    }
}
set source_name ""
dict for {name list} $copies {
    if {[$block findInst $name] ne "NULL" && ($source_name eq "" || [llength $list] > [llength [dict get $copies $source_name]])} {
        set source_name $name
    }
}
if {$source_name eq ""} {
    puts "case: no register copy found"
    exit 1
}

set source_net [output_net [$block findInst $source_name]]
set moved 0
foreach inst [dict get $copies $source_name] {
    set copy_net [output_net $inst]
    if {$copy_net eq "NULL"} {
        continue
    }
    foreach iterm [$copy_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source_net
            incr moved
        }
    }
}
puts "case: $moved pins of [llength [dict get $copies $source_name]] copies moved to $source_name"
write_db build/flow/place.odb
