read_db build/flow/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# FLAVOURS
# Every third logic cell takes its SLVT twin, which puts about a third of the cells on SLVT against the limit of 25%.
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_L $name]} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    set twin [$db findMaster "[string range $name 0 end-1]SL"]
    if {$twin eq "NULL"} {
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
puts "case: $swapped cells swapped to SLVT"
if {$swapped == 0} {
    puts "case: no cell swapped"
    exit 1
}
write_db build/flow/final.odb
