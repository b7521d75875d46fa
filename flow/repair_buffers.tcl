# repair buffers of a routed level by the nets that they drive
# a DEF can stand in for the database, with the LEFs that it needs
if {[info exists ::env(DEF_FILE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(RESULTS_DIR)/final.odb
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_limit 16
set classes {ports fanout long_wire hold rest}
set repair_kinds {rebuffer hold output input load_slew max_length split wire fanout max_cap}

proc fail {message} {
  puts stderr "repair buffers: $message"
  exit 1
}

proc area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::micron * $::micron)}
}

# instances by name
# every instance must fall in a known group, so that a renamed step shows up as an error
set units {}
set placed_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set group block
  } elseif {[string match TAPCELL* $cell]} {
    set group tap
  } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    set group fill
  } elseif {[regexp {^([a-z_]+?)[0-9]+$} $name -> prefix] && $prefix in $repair_kinds} {
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      fail "$name is named as a repair buffer but is a $cell"
    }
    set group repair
    set origin($name) $prefix
  } elseif {[regexp {^(clkbuf|clkload|clkgate|clone_)} $name -> prefix]} {
    set group clock
    incr clock_count($prefix)
    set clock_area($prefix) [expr {[info exists clock_area($prefix)] ? $clock_area($prefix) + [area $master] : [area $master]}]
  } elseif {[regexp {^_[0-9]+_$} $name] || [string match spare_* $name]} {
    set group logic
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    set group logic
    set unit_of($name) $unit
    dict set units $unit 1
  } elseif {[regexp {^[A-Za-z0-9_]+(\\?\[[0-9]+\\?\])?\$_} $name]} {
    set group logic
    set unit_of($name) top
  } else {
    fail "$name ($cell) belongs to no known group of names"
  }
  set group_of($name) $group
  if {$group eq "block"} {
    if {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit_of($name)]} {
      set unit_of($name) $name
    }
  }
  if {$group ni {block tap fill} && [$inst getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} {
    incr placed_count
    set placed_area [expr {$placed_area + [area $master]}]
  }
}
if {![array size origin]} {
  fail "no repair buffers in the design"
}

# copies of clock gates carry their unit inside the name
foreach name [array names group_of] {
  if {[regexp {^clone_[0-9]+_(.*)$} $name -> rest]} {
    set best ""
    foreach unit [dict keys $units] {
      if {[string match ${unit}_* $rest] && [string length $unit] > [string length $best]} {
        set best $unit
      }
    }
    if {$best ne ""} {
      set unit_of($name) $best
    }
  }
}

# pins of a net
proc driver_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      if {[$iterm getNet] eq "NULL"} {
        fail "[$inst getName] has no net on its [[$iterm getMTerm] getName] pin"
      }
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no signal $direction pin"
}

# the first driver before a chain of repair buffers
proc real_driver {net {depth 0}} {
  set name [$net getName]
  if {[info exists ::head_driver($name)]} {
    return $::head_driver($name)
  }
  if {$depth > 200} {
    fail "net $name sits in a loop of repair buffers"
  }
  set drivers [driver_of $net]
  if {[llength $drivers] != 1} {
    fail "net $name has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] type inst pin
  if {$type eq "pin" && $::group_of($inst) eq "repair"} {
    set found [real_driver [buffer_pin [$::block findInst $inst] INPUT] [expr {$depth + 1}]]
  } else {
    set found [list $type $inst $pin $name]
  }
  set ::head_driver($name) $found
  return $found
}

# the loads behind a chain of repair buffers
proc real_loads {net {depth 0}} {
  set name [$net getName]
  if {[info exists ::loads_of($name)]} {
    return $::loads_of($name)
  }
  if {$depth > 200} {
    fail "net $name sits in a loop of repair buffers"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
    set inst [[$iterm getInst] getName]
    if {$::group_of($inst) eq "repair"} {
      lappend found {*}[real_loads [buffer_pin [$iterm getInst] OUTPUT] [expr {$depth + 1}]]
    } else {
      lappend found [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  set ::loads_of($name) $found
  return $found
}

set unrouted {}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set ::unrouted [$net getName] 1
    return 0.0
  }
  expr {[$wire getLength] / double($::micron)}
}

# units of unnamed logic
# synthesis flattens the top, so an unnamed cell takes the most common unit among its neighbours
# on nets of up to the fanout limit, working outwards from the named cells. The partitions are
# left out because their pins say nothing of the top-level logic around them.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} continue
  set drivers [driver_of $net]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  lassign $driver type inst
  if {$type eq "pin" && $group_of($inst) in {repair clock}} continue
  set loads [real_loads $net]
  if {[llength $loads] > $fanout_limit} continue
  set members {}
  foreach end [concat [list $driver] $loads] {
    lassign $end type inst
    if {$type eq "pin" && $group_of($inst) in {logic clock}} {
      lappend members $inst
    }
  }
  foreach member $members {
    foreach other $members {
      if {$other ne $member} {
        dict lappend neighbours $member $other
      }
    }
  }
}
set open {}
foreach name [dict keys $neighbours] {
  if {![info exists unit_of($name)]} {
    lappend open $name
  }
}
set inferred 0
set mixed 0
while {[llength $open]} {
  set found {}
  foreach name $open {
    set votes [dict create]
    foreach other [dict get $neighbours $name] {
      if {[info exists unit_of($other)]} {
        dict incr votes $unit_of($other)
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [dict get $votes]]]
      lappend found $name [lindex $ranked 0]
      if {[dict size $votes] > 1} {
        incr mixed
      }
    }
  }
  if {![llength $found]} break
  foreach {name unit} $found {
    set unit_of($name) $unit
    incr inferred
  }
  set still {}
  foreach name $open {
    if {![info exists unit_of($name)]} {
      lappend still $name
    }
  }
  set open $still
}

proc unit {inst} {
  if {![info exists ::unit_of($inst)]} {
    fail "no unit for $inst, which no named cell reaches"
  }
  return $::unit_of($inst)
}

proc bus {port} {
  regsub {\\?\[[0-9]+\\?\]$} $port {} port
  return $port
}

# one class a buffer, by the real driver and the loads behind it
foreach class $classes {
  set count($class) 0
  set class_area($class) 0.0
  set nets($class) {}
}
foreach name [lsort -dictionary [array names origin]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set cell_area [area [$inst getMaster]]
  set output [buffer_pin $inst OUTPUT]
  lassign [real_driver [buffer_pin $inst INPUT]] type driver pin head
  set loads [real_loads $output]
  if {![llength $loads]} {
    fail "$name drives no load"
  }
  set all_loads [real_loads [$block findNet $head]]

  set targets {}
  foreach end [concat [list [list $type $driver $pin]] $loads] {
    lassign $end end_type end_inst
    if {$end_type eq "port"} {
      lappend targets [bus $end_inst]
    } elseif {$group_of($end_inst) eq "block" && [string match u_port* $end_inst]} {
      lappend targets $end_inst
    }
  }
  set targets [lsort -unique -dictionary $targets]

  if {[llength $targets]} {
    set class ports
    set label [join $targets " "]
  } elseif {[llength $all_loads] > $fanout_limit} {
    set class fanout
    set label $head
  } else {
    set from [unit $driver]
    set away {}
    foreach end $loads {
      set to [unit [lindex $end 1]]
      if {$to ne $from} {
        lappend away $to
      }
    }
    if {[llength $away]} {
      set class long_wire
      set label "$from -> [join [lsort -unique $away] ,]"
    } elseif {$origin($name) eq "hold"} {
      set class hold
      set label ""
    } else {
      set class rest
      set label ""
    }
  }

  incr count($class)
  set class_area($class) [expr {$class_area($class) + $cell_area}]
  dict set nets($class) $head 1
  incr by_master($master,$class)
  incr by_master($master,count)
  set master_area($master) [expr {[info exists master_area($master)] ? $master_area($master) + $cell_area : $cell_area}]
  incr by_origin($origin($name),$class)
  set origin_area($origin($name)) [expr {[info exists origin_area($origin($name))] ? $origin_area($origin($name)) + $cell_area : $cell_area}]
  incr origin_count($origin($name))
  if {$label ne ""} {
    set key $class,$label
    incr group_count($key)
    set group_area($key) [expr {[info exists group_area($key)] ? $group_area($key) + $cell_area : $cell_area}]
    set group_wire($key) [expr {[info exists group_wire($key)] ? $group_wire($key) + [wire_length $output] : [wire_length $output]}]
    # the driver's own segment counts once a net and label
    if {![info exists group_head($key,$head)]} {
      set group_head($key,$head) 1
      incr group_nets($key)
      set group_wire($key) [expr {$group_wire($key) + [wire_length [$block findNet $head]]}]
    }
    set group_loads($key) [llength $all_loads]
    set group_driver($key) [expr {$type eq "port" ? $driver : "$driver/$pin"}]
    set group_unit($key) [expr {[info exists unit_of($driver)] ? $unit_of($driver) : "-"}]
  }
}

# report
set report [open $::env(REPORT) w]
set total_count 0
set total_area 0.0
foreach class $classes {
  incr total_count $count($class)
  set total_area [expr {$total_area + $class_area($class)}]
}
puts $report "repair buffers of [$block getName]"
puts $report [format "placed standard cells without fill and taps: %d, %.2f um2" $placed_count $placed_area]
puts $report [format "repair buffers: %d (%.1f %%), %.2f um2 (%.1f %%)" $total_count [expr {100.0 * $total_count / $placed_count}] $total_area [expr {100.0 * $total_area / $placed_area}]]
puts $report [format "unnamed cells given a unit by their neighbours: %d, %d of them between units" $inferred $mixed]
puts $report [format "buffered nets without routing: %d" [dict size $unrouted]]
puts $report ""

puts $report [format "%-10s %8s %8s %10s %7s" class buffers nets um2 "% std"]
foreach class $classes {
  puts $report [format "%-10s %8d %8d %10.2f %7.2f" $class $count($class) [dict size $nets($class)] $class_area($class) [expr {100.0 * $class_area($class) / $placed_area}]]
}
puts $report [format "%-10s %8d %8s %10.2f %7.2f" total $total_count "" $total_area [expr {100.0 * $total_area / $placed_area}]]
puts $report ""

puts $report [format "%-10s %s %8s %10s" origin [join [lmap class $classes {format %9s $class}] " "] buffers um2]
foreach kind $repair_kinds {
  if {![info exists origin_count($kind)]} continue
  set row {}
  foreach class $classes {
    lappend row [format %9d [expr {[info exists by_origin($kind,$class)] ? $by_origin($kind,$class) : 0}]]
  }
  puts $report [format "%-10s %s %8d %10.2f" $kind [join $row " "] $origin_count($kind) $origin_area($kind)]
}
puts $report ""

puts $report [format "%-22s %s %8s %10s" master [join [lmap class $classes {format %9s $class}] " "] buffers um2]
foreach master [lsort -dictionary [array names master_area]] {
  set row {}
  foreach class $classes {
    lappend row [format %9d [expr {[info exists by_master($master,$class)] ? $by_master($master,$class) : 0}]]
  }
  puts $report [format "%-22s %s %8d %10.2f" $master [join $row " "] $by_master($master,count) $master_area($master)]
}
puts $report ""

puts $report [format "%-12s %8s %10s" "clock tree" cells um2]
foreach prefix [lsort [array names clock_count]] {
  puts $report [format "%-12s %8d %10.2f" $prefix* $clock_count($prefix) $clock_area($prefix)]
}

# groups of a class, largest area first
proc groups {class} {
  set rows {}
  foreach key [array names ::group_count $class,*] {
    lappend rows [list [string range $key [string length $class,] end] $::group_area($key)]
  }
  lmap row [lsort -real -decreasing -index 1 $rows] {lindex $row 0}
}

puts $report ""
puts $report "ports and partition pins"
puts $report [format "%-40s %8s %8s %10s %10s" target buffers nets um2 "wire um"]
foreach label [groups ports] {
  set key ports,$label
  puts $report [format "%-40s %8d %8d %10.2f %10.1f" $label $group_count($key) $group_nets($key) $group_area($key) $group_wire($key)]
}

puts $report ""
puts $report "long wires between units"
puts $report [format "%-60s %8s %8s %10s %10s" "driver unit -> load units" buffers nets um2 "wire um"]
foreach label [groups long_wire] {
  set key long_wire,$label
  puts $report [format "%-60s %8d %8d %10.2f %10.1f" $label $group_count($key) $group_nets($key) $group_area($key) $group_wire($key)]
}

puts $report ""
puts $report "high fanout nets"
puts $report [format "%-10s %-60s %-16s %6s %8s %8s %10s" net driver unit loads buffers um2 "wire um"]
foreach label [groups fanout] {
  set key fanout,$label
  puts $report [format "%-10s %-60s %-16s %6d %8d %8.2f %10.1f" $label $group_driver($key) $group_unit($key) $group_loads($key) $group_count($key) $group_area($key) $group_wire($key)]
}
close $report
