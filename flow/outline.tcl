# Outline geometry

# Read the L from the database
# Returns box_width, box_height, notch_x, notch_y (the inner corner) and margin in um.
proc read_outline { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [dict create \
    box_width [expr { double([$die xMax]) / $dbu }] \
    box_height [expr { double([$die yMax]) / $dbu }] \
    margin [expr { double([[$block getCoreArea] xMin]) / $dbu }]]
  set points [[$block getDieAreaPolygon] getPoints]
  for { set i 0 } { $i < [$points size] } { incr i } {
    set point [$points get $i]
    if { [$point getX] > [$die xMin] && [$point getX] < [$die xMax]
         && [$point getY] > [$die yMin] && [$point getY] < [$die yMax] } {
      dict set outline notch_x [expr { double([$point getX]) / $dbu }]
      dict set outline notch_y [expr { double([$point getY]) / $dbu }]
    }
  }
  if { ![dict exists $outline notch_x] } {
    utl::error FLW 911 "The die is not an L: no inner corner found."
  }
  return $outline
}
