set ways [instances_of fakeram_256x64]
set tags [instances_of fakeram7_256x34]
if {[llength $ways] < 3 || [llength $tags] != 1} {
  error "expected 3 to 5 ways and one tag record, found [llength $ways] and [llength $tags]"
}
lassign [master_size fakeram_256x64] way_width way_height

lassign [core_edges] core_left core_bottom core_right core_top

# way bank
# pins sit on the west edge, so each pair is mirrored to face one channel that holds
# the read registers, correction and compare, and an odd last way faces a channel of its own
set pairs [expr {[llength $ways] / 2}]
set bank_width [expr {[llength $ways] * $way_width + ([llength $ways] - $pairs) * $way_channel}]
set x [expr {$core_left + round(($core_right - $core_left - $bank_width) / 2.0 / 0.054) * 0.054}]
set bank_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $way_height) / 2.0 / 0.27) * 0.27}]
set channels {}
foreach {west east} $ways {
  place_macro -macro_name $west -location [list $x $bank_bottom] -orientation MY
  set x [expr {$x + $way_width}]
  lappend channels [list $x [expr {$x + $way_channel}]]
  set x [expr {$x + $way_channel}]
  if {$east ne ""} {
    place_macro -macro_name $east -location [list $x $bank_bottom] -orientation R0
    set x [expr {$x + $way_width}]
  }
}

# tag record
# flush with the south-east corner beside the completion path, pins facing west
set tag_width [lindex [master_size fakeram7_256x34] 0]
place_macro -macro_name [lindex $tags 0] -location [list [expr {$core_right - $tag_width}] $core_bottom] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# spare room
# the ECO on the write path lands in the channels, so their south ends stay half empty
foreach channel $channels {
  lassign $channel west east
  create_blockage -region [list [expr {$west + $macro_halo + 1.0}] $bank_bottom [expr {$east - $macro_halo - 1.0}] [expr {$bank_bottom + 12.0}]] -max_density 50
}
