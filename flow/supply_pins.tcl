source $::env(FLOW_DIR)/util.tcl

# supply pins in pieces
# a level above takes a block's current at the middle of each supply pin
# shape, so a pin that runs the whole width puts the block's load on one
# column of the grid above. The straps are therefore given as abutting
# pieces of one strap pitch, which spread the load as the block draws it.
set block [ord::get_db_block]
set piece [dbu $::env(SUPPLY_PIN_PIECE)]
set core_x1 [[$block getCoreArea] xMin]
set count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$x2 - $x1 <= $y2 - $y1} {
        utl::error FLW 960 "supply pin of $net_name at [um $x1] [um $y1] is not a horizontal strap"
      }
      set x $x1
      set edge [expr {$core_x1 + (($x1 - $core_x1) / $piece + 1) * $piece}]
      while {$x < $x2} {
        set end [expr {min($x2, $edge)}]
        if {$x2 - $end < $piece / 4} {
          set end $x2
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x $y1 $end $y2
        $bpin setPlacementStatus FIRM
        incr count
        set x $end
        set edge [expr {$edge + $piece}]
      }
    }
  }
}
puts [format "supply pins: %d pieces of up to %.1f um" $count [um $piece]]
