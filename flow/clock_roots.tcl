# Clock root buffers

# Move the buffers on each clock pin's net next to the pin
# The constraints drive every input from a BUFx2, and the tree builder puts the root buffer
# at the middle of its sinks, so that BUFx2 drove 27 fF of wire across the block (115 ps and
# a 220 ps slew before the first buffer). Next to the pin, the root buffer drives that wire.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_west [[$block getCoreArea] xMin]
foreach port {core_clk hclk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x $core_west
  set y [expr { ([$pin_box yMin] / $row_height) * $row_height }]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts [format "%s: root buffer %s moved to (%.3f, %.3f)" $port [$root getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    incr x [[$root getMaster] getWidth]
  }
}
