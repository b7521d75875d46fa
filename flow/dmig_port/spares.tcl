set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set channel 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || [$inst getOrient] ne "MY"} continue

  # a cluster at the south end of the channel east of this way
  set box [$inst getBBox]
  set x [expr {[$box xMax] + int($macro_halo * 1000) + 1000}]
  set y [expr {[$box yMin] + 2000}]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$channel]
  set tie_net [odb::dbNet_create $block spare_low_$channel]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set index 0
  foreach {cell count} $spare_cells {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block $master spare_${channel}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation [expr {$x + ($index % 6) * 2000}] [expr {$y + ($index / 6) * 540}]
      $spare setPlacementStatus PLACED
      set_dont_touch [get_cells [$spare getName]]
      incr index
    }
  }
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$tie_net getName]]
  incr channel
}
puts "spares: $channel clusters"
