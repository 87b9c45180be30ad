# Final report on the L-shaped die

# Keep the die's own obstructions
# The final report deletes every routing obstruction before it writes the DEF, and OpenROAD
# refuses to delete the system-reserved ones that mark the outside of the L (ODB-1111). Once
# the stock procedure is defined, it is replaced by one that deletes only the design's own.
trace add execution source leave [list apply {{command code result operation} {
  if { [string match "*deleteRoutingObstructions.tcl*" $command] } {
    proc ::deleteRoutingObstructions { } {
      set deleted 0
      foreach obstruction [[ord::get_db_block] getObstructions] {
        if { ![$obstruction isSystemReserved] } {
          odb::dbObstruction_destroy $obstruction
          incr deleted
        }
      }
      puts "Deleted $deleted routing obstructions, kept the die's reserved ones"
    }
  }
}}]
