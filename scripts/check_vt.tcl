if {![info exists db]} {
    set db build/flow/final.odb
}
set limit 25.0
read_db $db
set block [ord::get_db_block]

# FLAVOURS
# Cells as the sign-off command counts them, without taps, fillers and decaps. The flavour is the end of the master's name (_L, _SL).
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr total
    if {[string match *_SL $name]} {
        incr slvt
    }
}

set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "check_vt: %d of %d cells are SLVT (%.2f%%, limit %.0f%%)" $slvt $total $share $limit]
if {$total == 0} {
    puts "check_vt: FAIL (no cell found)"
    exit 1
}
if {$share > $limit} {
    puts "check_vt: FAIL"
    exit 1
}
puts "check_vt: PASS"
