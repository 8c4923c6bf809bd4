# every third M7 track, from the die's left edge, is kept for the buses routed over the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]

# one minimum wire wide, so the neighbouring tracks stay usable
set half_width [expr { [$m7 getWidth] / 2 }]
set first [expr { round(0.016 * $dbu) }]
set pitch [expr { 3 * round(0.064 * $dbu) }]

set count 0
for { set x [expr { [$die xMin] + $first }] } { $x + $half_width <= [$die xMax] } { incr x $pitch } {
  odb::dbObstruction_create $block $m7 [expr { $x - $half_width }] [$die yMin] \
    [expr { $x + $half_width }] [$die yMax]
  incr count
}
utl::info FLW 903 "$count M7 tracks reserved"
