# scan chains by location, one clock domain per chain

proc clock_root {net} {
  # follow the clock back through gates and buffers to its port
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc serpentine {insts band} {
  # bands of rows, alternating direction
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc drop_if_tie {net} {
  # a constant that synthesis put on a scan pin goes once nothing reads it, with the buffers
  # between the tie and the pin
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master_name]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} return
    set net $input
  }
}

proc feed_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_tie $old
  }
  $iterm connect $net
}

proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc drive_output {port_name source} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name is missing"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # a net that keeps other loads must not keep the port's name either, or the netlist and
    # the DEF show two drivers on the port
    if {[llength [$old getITerms]] > 1} {
      regsub -all {[^A-Za-z0-9_]} [$old getName] _ stem
      $old rename "scan_tie_$stem"
    }
    drop_if_tie $old
  }
  $bterm connect [output_net $source]
}

# scan_in, optionally through a block's own chain, then the flops in order, then scan_out
proc stitch_chain {chain scan_in scan_out through} {
  set net [scan_input_net $scan_in]
  if {[llength $through]} {
    lassign $through inst_name pin_in pin_out
    set inst [[ord::get_db_block] findInst $inst_name]
    feed_input [$inst findITerm $pin_in] $net
    set source [$inst findITerm $pin_out]
    set net [output_net $source]
  }
  foreach flop $chain {
    feed_input [$flop findITerm SI] $net
    set source [$flop findITerm QN]
    set net [output_net $source]
  }
  drive_output $scan_out $source
}

proc chain_end_ok {inst} {
  # a chain must not end on a synchronizer's first stage
  expr {![string match *sync*stage1* [$inst getName]]}
}

# cuts the ordered flops into chains whose lengths, with the blocks' own chains, come out even
proc split_chains {flops block_lengths} {
  set count [llength $block_lengths]
  set total [expr {[llength $flops] + [tcl::mathop::+ 0 {*}$block_lengths]}]
  set chains {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {max(0, ($k + 1) * $total / $count - $k * $total / $count - [lindex $block_lengths $k])}]
    if {$k == $count - 1} {
      set size [expr {[llength $flops] - $start}]
    }
    set chain [lrange $flops $start [expr {$start + $size - 1}]]
    if {[llength $chain] && ![chain_end_ok [lindex $chain end]]} {
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {[chain_end_ok [lindex $chain $i]]} break
      }
      if {$i < 0} {
        error "chain $k holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
    lappend chains $chain
    incr start $size
  }
  return $chains
}
