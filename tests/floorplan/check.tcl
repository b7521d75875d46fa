set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)

# targets by level
set targets {
  dmig_port {
    utilization {0.47 0.57}
    aspect {1.8 2.2}
    chains 2
    top_layer M6
    banks {fakeram_256x64 way_channel}
  }
  dmig_top {
    aspect {2.7 3.3}
    chains 10
    top_layer M7
    channel_max 12.0
    banks {fakeram7_2048x39 l2_channel fakeram_256x128 buffer_channel}
  }
}
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]

# inputs
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_SETTINGS) [list $def_file]] {
  if {![file readable $file]} {
    error "input $file is missing"
  }
}
namespace eval settings {}
foreach file $::env(CHECK_SETTINGS) {
  namespace eval settings [list source $file]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$def_file does not hold $level"
}

set passed 0
set failed 0
proc verdict {ok rule text} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-22s %s" $rule $text]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $rule $text]
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc layer_range {text} {
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $text -> low high]} {
    error "layer range $text is not of the form Mi-Mj"
  }
  list [layer_number $low] [layer_number $high]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline
set aspect [expr {$die_width / $die_height}]
lassign [dict get $target aspect] low high
verdict [expr {$aspect >= $low && $aspect <= $high}] outline \
  [format "%.2f x %.2f um, ratio %.2f (%.1f to %.1f)" $die_width $die_height $aspect $low $high]

# utilization of the core by cells, taps and macros
if {[dict exists $target utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$used / $core_area}]
  lassign [dict get $target utilization] low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of %.0f um2 (%.0f%% to %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]
}

# routing layers in the settings and on the pins
set top_layer [layer_number [dict get $target top_layer]]
lassign [layer_range $settings::signal_layers] signal_low signal_high
lassign [layer_range $settings::clock_layers] clock_low clock_high
verdict [expr {$signal_low >= 1 && $signal_high == $top_layer}] signal_layers \
  "$settings::signal_layers (M1 to M$top_layer)"
verdict [expr {$clock_low >= $signal_low && $clock_high <= $top_layer}] clock_layers \
  "$settings::clock_layers (within M1 to M$top_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M([0-9]+)$} $layer -> number] && $number > $top_layer && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] pin_layers \
  "[llength $high_pins] signal pins above M$top_layer [lrange $high_pins 0 3]"

# keep-outs
# rows, and so every legal cell, stay out of the halo around each macro
set halo [expr {round($settings::macro_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    # the host-buffer strip lies by design between a partition and the north core edge
    if {[string match HOST_STRIP_ROW_* [$row getName]] && [[$macro getMaster] getName] eq "dmig_port"
        && [$area yMin] >= [$box yMax]} {
      continue
    }
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      lappend intruders "[$row getName] at [$macro getName]"
    }
  }
}
verdict [expr {![llength $intruders]}] macro_halo \
  "[llength $intruders] rows within $settings::macro_halo um of a macro [lrange $intruders 0 1]"

# partial blockages hold no more than their density
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] <= 0} continue
  set box [$blockage getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set filled 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set filled [expr {$filled + [microns $width] * [microns $height]}]
    }
  }
  set density [expr {100.0 * $filled / $area}]
  verdict [expr {$density <= [$blockage getMaxDensity] + 0.5}] blockage_density \
    [format "%.1f%% at (%.2f %.2f) (at most %.0f%%)" $density [microns [$box xMin]] [microns [$box yMin]] [$blockage getMaxDensity]]
}

# pin sides
proc pin_edge {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  if {[$box yMax] == $die_top} { return north }
  if {[$box yMin] == $die_bottom} { return south }
  if {[$box xMin] == $die_left} { return west }
  if {[$box xMax] == $die_right} { return east }
  return inside
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc instance_span {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box xMax]]
}

# each rule: name, port patterns, and a test on edge, x and y
if {$level eq "dmig_port"} {
  set pin_rules {
    host_pins_north {hreq_* hcpl_*} {$edge eq "north"}
    clock_pin {clk} {$edge eq "south" && abs($x - $settings::clock_pin_x) <= 0.5}
    other_pins_south {*} {$edge eq "south"}
  }
} else {
  # the south-west corner is taken as the 100 um square at the die origin
  set pin_rules {
    clock_reset_southwest {clk pclk rst_n prst_n} {$x <= 100.0 && $y <= 100.0 && $edge in {south west}}
    apb_southwest {apb_*} {$x <= 100.0 && $y <= 100.0 && $edge in {south west}}
    test_pins_south_west {scan_* test_mode} {$edge eq "south" && $x <= $die_width / 2}
    copy_pins_south {cp_*} {$edge eq "south"}
    table_pins_south {tbl_*} {$edge eq "south"}
  }
  for {set i 0} {$i < 4} {incr i} {
    lassign [instance_span u_port$i] west east
    lappend pin_rules host${i}_over_u_port$i [list hreq${i}_* hcpl${i}_*] \
      "\$edge eq \"north\" && \$x >= $west && \$x <= $east"
    lappend pin_rules fabric${i}_under_u_port$i [list freq${i}_* fcpl${i}_*] \
      "\$edge eq \"south\" && \$x >= $west && \$x <= $east"
  }
  lappend pin_rules other_pins {*} {0}
}
set claimed {}
foreach {rule patterns test} $pin_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $claimed $name]} continue
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    if {!$hit} continue
    dict set claimed $name $rule
    incr count
    set edge [pin_edge $bterm]
    set x [pin_x $bterm]
    set y [pin_y $bterm]
    if {![expr $test]} {
      lappend wrong [format "%s (%s %.2f %.2f)" $name $edge $x $y]
    }
  }
  if {$rule eq "other_pins"} {
    verdict [expr {$count == 0}] $rule "$count pins that no rule places [lrange $wrong 0 3]"
  } else {
    verdict [expr {$count > 0 && ![llength $wrong]}] $rule "$count pins, [llength $wrong] misplaced [lrange $wrong 0 2]"
  }
}

# macro banks
# a way faces a channel with its pins, and its mirrored partner faces it from the other side
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "macro [$inst getName] has no signal pins"
  }
  expr {$sum / $count > $middle ? "east" : "west"}
}

proc open_width {inst side} {
  # free width beside the macro up to the next macro in its rows, or to the core edge
  global macros core
  set box [$inst getBBox]
  if {$side eq "east"} {
    set limit [$core xMax]
  } else {
    set limit [$core xMin]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin])}]
    } elseif {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$obox xMax])}]
    }
  }
  microns [expr {abs($limit - ($side eq "east" ? [$box xMax] : [$box xMin]))}]
}

foreach {master channel_name} [dict get $target banks] {
  set channel [set settings::$channel_name]
  set bank {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend bank $inst
    }
  }
  set pairs 0
  set alone {}
  set blind {}
  foreach inst $bank {
    set side [pin_side $inst]
    set box [$inst getBBox]
    set partner ""
    foreach other $bank {
      if {$other eq $inst || [pin_side $other] eq $side || [$other getOrient] eq [$inst getOrient]} continue
      set obox [$other getBBox]
      set gap [expr {$side eq "east" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
      if {abs([microns $gap] - $channel) <= 0.5 && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        set partner $other
      }
    }
    if {$partner ne ""} {
      incr pairs
    } elseif {[open_width $inst $side] >= $channel - 0.5} {
      lappend alone [$inst getName]
    } else {
      lappend blind [$inst getName]
    }
  }
  set pairs [expr {$pairs / 2}]
  set ok [expr {[llength $bank] >= 2 && ![llength $blind] && [llength $alone] == [llength $bank] % 2}]
  verdict $ok "bank $master" \
    "[llength $bank] macros, $pairs mirrored pairs across $channel um, [llength $alone] facing a channel alone, [llength $blind] facing no channel [lrange $blind 0 1]"
}

if {$level eq "dmig_port"} {
  set wrong {}
  set tags 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    incr tags
    if {[pin_side $inst] ne "west"} {
      lappend wrong [$inst getName]
    }
  }
  verdict [expr {$tags == 1 && ![llength $wrong]}] tag_record "$tags placed, [llength $wrong] with pins not facing west"
} else {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dmig_port"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]
  set orients [lsort -unique [lmap inst $partitions { $inst getOrient }]]
  verdict [expr {[llength $partitions] == 4 && $orients eq "R0"}] partitions \
    "[llength $partitions] placed, orientations $orients (R0)"

  # channels between neighbouring partitions
  set widths {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend widths [format %.2f [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
  }
  set max_channel [dict get $target channel_max]
  set ok [expr {[llength $widths] == 3}]
  foreach width $widths {
    if {$width <= 0 || $width > $max_channel} { set ok 0 }
  }
  verdict $ok partition_channels "$widths um (at most $max_channel)"
}

# scan chains
proc is_flop {master_name} {
  regexp {^(DFF|SDF|ASYNC_DFF)} $master_name
}

proc is_buffer {master_name} {
  regexp {^(BUF|HB|INV)} $master_name
}

# the scan loads reached from a net through buffers: SI pins, partition scan inputs and scan outputs
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master_name] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $inst $pin]
    } elseif {[is_buffer $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

set on_chain {}
set chain_problems {}
set chain_count 0
set expected_pairs {}
foreach {clock pairs} $settings::scan_domains {
  lappend expected_pairs {*}$pairs
}
foreach pair $expected_pairs {
  lassign $pair scan_in scan_out
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "$scan_in unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  for {set step 0} {$step <= [llength $cells] + 8} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "$scan_in forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set output [$object findITerm [string map {scan_in scan_out} $pin]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend chain_problems "$scan_in stops in [$object getName]"
        break
      }
      set net [$output getNet]
      continue
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_problems "$scan_in meets [$object getName] twice"
      break
    }
    dict set on_chain [$object getName] $scan_in
    incr length
    set last [$object getName]
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend chain_problems "$scan_in stops at $last"
      break
    }
    set net [$output getNet]
  }
  if {$end eq ""} continue
  if {$end ne $scan_out} {
    lappend chain_problems "$scan_in ends at $end, not $scan_out"
    continue
  }
  if {[regexp {sync[^.]*\.stage1} $last]} {
    lappend chain_problems "$scan_in ends on the synchronizer stage $last"
    continue
  }
  incr chain_count
}
set chains [dict get $target chains]
verdict [expr {$chain_count == $chains && [llength $expected_pairs] == $chains && ![llength $chain_problems]}] scan_chains \
  "$chain_count whole chains of [llength $expected_pairs] in the settings (target $chains) [lrange $chain_problems 0 2]"

set missed {}
set resets 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} continue
  if {[dict exists $on_chain [$inst getName]]} continue
  if {![string match SDF* $master_name] && [string match *reset_sync* [$inst getName]]} {
    incr resets
    continue
  }
  lappend missed [$inst getName]
}
verdict [expr {![llength $missed]}] scan_coverage \
  "[dict size $on_chain] flops on chains, $resets reset synchronizer flops left out, [llength $missed] others left out [lrange $missed 0 2]"

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
