read_db build/flow/place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# DIE
# The die grows by 6.4 um to the east and 4 um to the north, so it keeps the 1.6:1 ratio but is no longer the frozen outline. The core and everything in it stay in place.
set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + round(6.4 * $units)}] [expr {[$die yMax] + round(4.0 * $units)}]]

set die [$block getDieArea]
puts [format "case: die now %.3f x %.3f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
write_db build/flow/place.odb
