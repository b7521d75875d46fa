set level $::env(LEVEL)
set layout $::env(LAYOUT)

proc verdict {ok rule text} {
  if {!$ok} {
    set ::failed 1
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] "${::level}_$rule" $text]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc metal {name} {
  if {[regexp {^M([0-9]+)$} $name -> number]} {
    return $number
  }
  return 0
}

proc physical_only {name} {
  regexp {^(FILLER|TAPCELL|DECAP)} $name
}

foreach file [concat $::env(LEFS) [list $layout]] {
  if {![file readable $file]} {
    puts "FAIL  ${level}_layout           input $file is missing"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  ${level}_layout           $layout does not hold $level"
  exit 1
}
set failed 0

# threshold flavours of the standard cells, fill and taps aside
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set used [expr {$used + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {!$cells} {
  verdict 0 slvt_share "no standard cells in $layout"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= $::env(SLVT_LIMIT_PCT)}] slvt_share \
    [format "%.2f%% (%d of %d standard cells, fill and taps aside; at most %s%%)" $share $slvt $cells $::env(SLVT_LIMIT_PCT)]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
set target $::env(ASPECT)
set tolerance $::env(ASPECT_TOLERANCE_PCT)
verdict [expr {abs($aspect - $target) <= $target * $tolerance / 100.0}] outline \
  [format "%.3f x %.3f um, %.2f:1 (%s:1 within %s%%)" $width $height $aspect $target $tolerance]

# utilization of the core by cells, taps and macros, fill aside
if {[info exists ::env(UTILIZATION_PCT)]} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict [expr {abs($utilization - $::env(UTILIZATION_PCT)) <= $::env(UTILIZATION_TOLERANCE_PCT)}] utilization \
    [format "%.2f%% of %.1f um2 (%s%% within %s points)" $utilization $core_area $::env(UTILIZATION_PCT) $::env(UTILIZATION_TOLERANCE_PCT)]
}

# channels between neighbouring partitions
if {[info exists ::env(PARTITIONS)]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]
  set widths {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend widths [format %.3f [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
  }
  set ok [expr {[llength $partitions] == $::env(PARTITIONS)}]
  foreach channel_width $widths {
    if {$channel_width <= 0 || $channel_width > $::env(CHANNEL_MAX_UM)} {
      set ok 0
    }
  }
  verdict $ok partition_channels "[llength $partitions] partitions, channels $widths um (at most $::env(CHANNEL_MAX_UM))"
}

# highest layer of every net
set signal_top [metal $::env(SIGNAL_TOP_LAYER)]
set any_top [metal $::env(TOP_LAYER)]
set shape [odb::dbShape]
set signal_high 0
set supply_high 0
set offenders {}
set nets 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $any_top : $signal_top}]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend layers [[$via getTopLayer] getName]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $layers]} continue
  incr nets
  set high [tcl::mathfunc::max {*}[lmap layer [lsort -unique $layers] { metal $layer }]]
  if {$supply} {
    set supply_high [expr {max($supply_high, $high)}]
  } else {
    set signal_high [expr {max($signal_high, $high)}]
  }
  if {$high > $limit} {
    lappend offenders "[$net getName] (M$high)"
  }
}
verdict [expr {$nets > 0 && ![llength $offenders]}] routing_layers \
  "$nets routed nets, signals up to M$signal_high (at most $::env(SIGNAL_TOP_LAYER)), supplies up to M$supply_high (at most $::env(TOP_LAYER)), [llength $offenders] nets too high [lrange $offenders 0 3]"

exit $failed
