# Extra M7 straps of 0.544 um every 2 um, about a third of the tracks

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set core [$block getCoreArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set added 0
for {set x [expr {[$core xMin] + 1000}]} {$x + 544 < [$core xMax]} {incr x 2000} {
  odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + 544}] [$core yMax] STRIPE
  incr added
}
puts "case: added $added M7 straps"
