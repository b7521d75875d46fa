# host buffer strip
# tapcell keeps its macro halo clear of rows above the partitions as well, so the strip's rows
# and their taps are laid here, from the second-level ways to the east core edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# the partition's abstract blocks M1 and M2 up to its edge, where the rail of a row laid on it
# would short, so the strip starts one row higher
set strip_bottom [expr {[[[$block findInst u_port0] getBBox] yMax] + $row_height}]
set strip_west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax] + round($macro_halo * 1000))}]
  }
}
set strip_west [expr {[$core xMin] + (($strip_west - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set sites [expr {([$core xMax] - $strip_west) / $site_width}]

# rows alternate in orientation from the bottom of the core
set orientations {}
foreach row $rows {
  lassign [$row getOrigin] row_x row_y
  dict set orientations [expr {(($row_y - [$core yMin]) / $row_height) % 2}] [$row getOrient]
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set tap_step [expr {round($tap_distance * 1000) / $site_width * $site_width}]
# tapcell keeps the rows beyond the halo, which run the strip's whole width, and those stay
# and a row piece that it kept east of the last partition ends the strip's row there
set kept {}
set row_ends {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom} {
    continue
  }
  if {[$box xMin] <= $strip_west && [$box xMax] >= [$core xMax] - $site_width} {
    dict set kept [$box yMin] 1
  } elseif {[$box xMin] > $strip_west} {
    set end [expr {[dict exists $row_ends [$box yMin]] ? min([dict get $row_ends [$box yMin]], [$box xMin]) : [$box xMin]}]
    dict set row_ends [$box yMin] $end
  }
}
set laid 0
for {set k 0} {$k < $host_strip_rows} {incr k} {
  set y [expr {$strip_bottom + $k * $row_height}]
  if {[dict exists $kept $y] || $y + $row_height > [$core yMax]} {
    continue
  }
  incr laid
  set orient [dict get $orientations [expr {(($y - [$core yMin]) / $row_height) % 2}]]
  set row_sites $sites
  if {[dict exists $row_ends $y]} {
    set row_sites [expr {([dict get $row_ends $y] - $strip_west) / $site_width}]
  }
  odb::dbRow_create $block HOST_STRIP_ROW_$k $site $strip_west $y $orient HORIZONTAL $row_sites $site_width

  # end caps at both ends, and taps between them staggered by half a step from row to row
  set east [expr {$strip_west + $row_sites * $site_width - $tap_width}]
  set places [list $strip_west $east]
  for {set x [expr {$strip_west + ($k % 2 ? $tap_step / 2 : $tap_step)}]} {$x < $east - $tap_width} {incr x $tap_step} {
    lappend places [expr {$strip_west + ($x - $strip_west) / $site_width * $site_width}]
  }
  set index 0
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master HOST_STRIP_TAP_${k}_$index]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr index
  }
}
puts "host buffer strip: $laid rows laid in the halo from x [format %.3f [expr {$strip_west / 1000.0}]], [dict size $row_ends] of them ending at a row piece of the tap step, [dict size $kept] rows kept from tapcell"
