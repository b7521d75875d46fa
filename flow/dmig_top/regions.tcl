# second-level lookup in the channel between its ways
# global placement pulled the lookup registers 180 um east, toward the ports, which left the
# ways' clock pins with no leaf of the tree nearby; a region keeps them in the channel that the
# ways' pins face
set block [ord::get_db_block]
set way_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend way_boxes [$inst getBBox]
  }
}
lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $way_boxes] west_way east_way
set halo [expr {round($macro_halo * 1000)}]
set region [odb::dbRegion_create $block l2_lookup]
odb::dbBox_create $region [expr {[$west_way xMax] + $halo}] [$west_way yMin] \
  [expr {[$east_way xMin] - $halo}] [[$block getCoreArea] yMax]
set group [odb::dbGroup_create $region l2_lookup]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $l2_lookup_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "l2_lookup region: $members cells"
