read_db build/flow/place.odb
set block [ord::get_db_block]

# SUPPLY PIN
# The VDD pin of one scan flip-flop is taken off its net.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            puts "case: [$inst getName]/[[$iterm getMTerm] getName] disconnected"
            write_db build/flow/place.odb
            exit
        }
    }
}
puts "case: no scan flip-flop with a power pin"
exit 1
