set block [ord::get_db_block]

proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc partition_span {index} {
  set box [[[ord::get_db_block] findInst u_port$index] getBBox]
  list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
}

# host links straight above the partition pins they feed
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]
for {set i 0} {$i < 4} {incr i} {
  foreach name [ports_like [list hreq${i}_* hcpl${i}_*]] {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq "u_port$i"} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "port $name does not reach u_port$i"
    }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_top] -force_to_die_boundary
  }
}

# fabric channels under their partitions
for {set i 0} {$i < 4} {incr i} {
  lassign [partition_span $i] west east
  set_io_pin_constraint -pin_names [ports_like [list freq${i}_* fcpl${i}_*]] -region bottom:[format %.3f-%.3f $west $east]
}

# copy data beside the page buffers, table data west of centre
set_io_pin_constraint -pin_names [ports_like {cp_*}] -region bottom:[format %.3f-%.3f [expr {$buffer_x - 20.0}] [expr {$buffer_x + 80.0}]]
set_io_pin_constraint -pin_names [ports_like {tbl_*}] -region bottom:70.0-245.0

# clocks, resets and apb in the south-west corner, test pins in the west half
set_io_pin_constraint -pin_names {clk pclk rst_n prst_n} -region bottom:4.0-16.0
set_io_pin_constraint -pin_names [ports_like {apb_*}] -region left:4.0-80.0
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] -region bottom:20.0-66.0

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
