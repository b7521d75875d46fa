lassign [core_edges] core_left core_bottom core_right core_top

# partitions
# west to east under the host buffer strip, at an x pitch that keeps the sites and M5 tracks of every copy in step
set partitions [instances_of dmig_port]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
lassign [master_size dmig_port] partition_width partition_height
set x [expr {ceil(($core_left + $west_column) / 0.432) * 0.432}]
set partition_x $x
set partition_bottom [expr {floor(($core_top - $partition_height) / 0.27 - $host_strip_rows - 1) * 0.27}]
foreach partition $partitions {
  place_macro -macro_name $partition -location [list $x $partition_bottom] -orientation R0 -exact
  set x [expr {$x + $partition_pitch}]
}

# second-level ways
# a mirrored pair in the west column, pins facing the lookup logic in the channel between them
# both are turned upside down, so that their clock pins lie at the south end of the channel,
# next to the lookup registers and their leaf of the clock tree
set ways [instances_of fakeram7_2048x39]
if {[llength $ways] != 2} {
  error "expected two second-level ways, found [llength $ways]"
}
lassign [master_size fakeram7_2048x39] way_width way_height
set way_bottom [expr {floor(($core_top - $way_height) / 0.27) * 0.27}]
place_macro -macro_name [lindex $ways 0] -location [list $core_left $way_bottom] -orientation R180
place_macro -macro_name [lindex $ways 1] -location [list [expr {$core_left + $way_width + $l2_channel}] $way_bottom] -orientation MX

# page buffers
# a mirrored pair on the south edge west of centre, beside the copy pins
set buffers [instances_of fakeram_256x128]
if {[llength $buffers] != 2} {
  error "expected two page buffers, found [llength $buffers]"
}
lassign [master_size fakeram_256x128] buffer_width buffer_height
place_macro -macro_name [lindex $buffers 0] -location [list $buffer_x $core_bottom] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list [expr {$buffer_x + $buffer_width + $buffer_channel}] $core_bottom] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
