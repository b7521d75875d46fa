set top_dir $::env(TOP_DIR)
set port_dir $::env(PORT_DIR)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set report $::env(REPORT)

foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIB_FILES) $::env(MACRO_LIBS) \
    $::env(SDC_FILE) $top_dir/final.v $top_dir/final.spef $port_dir/final.v $port_dir/final.spef] {
  if {![file readable $file]} {
    puts "FAIL  flat_clock             input $file is missing"
    exit 1
  }
}

# slow corner only, with the constraints' derates
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# both levels flat, each partition copy with its own extraction
read_verilog $port_dir/final.v
read_verilog $top_dir/final.v
link_design -hier dmig_top
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $top_dir/final.spef
foreach partition {u_port0 u_port1 u_port2 u_port3} {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![string match dmig_port* [get_property $instance ref_name]]} {
    puts "FAIL  flat_clock             partition $partition is missing"
    exit 1
  }
  read_spef -path $partition $port_dir/final.spef
}

# arrival at every flop and memory clock pin, by clock and by level
set channel [open $report w]
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set levels {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      set kind flop
    } elseif {[string match fakeram* $cell]} {
      set kind memory
    } else {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL  flat_clock             no arrival at [get_full_name $pin]"
      exit 1
    }
    set pin_name [get_full_name $pin]
    set level top
    if {[regexp {^(u_port[0-9]+)/} $pin_name -> partition]} {
      set level $partition
    }
    lappend arrivals [list $arrival $pin_name]
    dict lappend levels "$level $kind" $arrival
  }
  if {![llength $arrivals]} {
    puts "FAIL  flat_clock             clock $name reaches no flop or memory"
    exit 1
  }
  foreach key [lsort [dict keys $levels]] {
    set values [lsort -real [dict get $levels $key]]
    puts $channel [format "%-5s %-16s %6d sinks  %7.1f to %7.1f ps" $name $key [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $channel "$name earliest $earliest_pin $earliest"
  puts $channel "$name latest $latest_pin $latest"
  set flops [lsort -real [concat {*}[lmap key [dict keys $levels] { expr {[string match "* flop" $key] ? [dict get $levels $key] : {}} }]]]
  if {[llength $flops]} {
    puts $channel [format "%s flops alone %.1f to %.1f ps, spread %.1f ps" $name [lindex $flops 0] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}]]
  }

  set ok [expr {$latest <= $insertion_limit}]
  set failed [expr {$failed || !$ok}]
  puts [format "%-5s insertion_%-12s %.1f ps at %s, %d sinks (at most %s)" \
    [expr {$ok ? "pass" : "FAIL"}] $name $latest $latest_pin [llength $arrivals] $insertion_limit]
  set ok [expr {$skew <= $skew_limit}]
  set failed [expr {$failed || !$ok}]
  puts [format "%-5s skew_%-17s %.1f ps, %.1f to %.1f ps over partitions and top (at most %s)" \
    [expr {$ok ? "pass" : "FAIL"}] $name $skew $earliest $latest $skew_limit]
}
close $channel
exit $failed
