set host_pins {}
set other_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match hreq_* $name] || [string match hcpl_* $name]} {
    lappend host_pins $name
  } elseif {$name ne "clk"} {
    lappend other_pins $name
  }
}

# clock at one fixed place on the south edge, the same in every copy
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary

# host link north, all else south
set_io_pin_constraint -pin_names $host_pins -region top:*
set_io_pin_constraint -pin_names $other_pins -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
