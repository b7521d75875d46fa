source $::env(FLOW_DIR)/platform.tcl
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/boundary_hold.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set eco_report [open $results/eco_changes.rpt w]

# timing before the change
read_spef $::env(START_SPEF)
report_worst_slack -max -digits 2 > $results/eco_start_slack.rpt
report_worst_slack -min -digits 2 >> $results/eco_start_slack.rpt

remove_fillers
global_route -start_incremental

# the plan registers that the compare reads
# every scan flop has QN alone, and an equality of two complements is the equality of the values
set path u_remap_cache.u_write_path
proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the database"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs "$path.plan_fill_set\[$bit\]\$_DFF_P_" "$path.plan_commit_set\[$bit\]\$_DFF_P_"
}
for {set bit 22} {$bit < 38} {incr bit} {
  lappend pairs "$path.plan_fill_word\[$bit\]\$_DFF_P_" "$path.plan_commit_word\[$bit\]\$_DFF_P_"
}
set fill_register "$path.plan_fill\$_SDFF_PP0_"
set commit_register "$path.plan_commit\$_SDFF_PP0_"

# new cells beside the plan registers they read
set added {}
set changed_nets {}
proc add_cell {master name inputs output_net} {
  upvar added added
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set pins [lsort [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { [$iterm getMTerm] getName } else { continue } }]]
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $master has inputs $pins, given [llength $inputs] nets"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lappend added $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# one xnor a bit
set equal_nets {}
set index 0
foreach {fill commit} $pairs {
  set fill_net [register_output $fill]
  set commit_net [register_output $commit]
  lappend changed_nets $fill_net $commit_net
  set net [new_net eco_fill_commit_equal_$index]
  add_cell XNOR2x1_ASAP7_75t_R eco_fill_commit_xnor_$index [list $fill_net $commit_net] $net
  lappend equal_nets $net
  incr index
}

# and tree over the 24 bits, then the commit
set group_nets {}
for {set group 0} {$group < 6} {incr group} {
  set net [new_net eco_fill_commit_group_$group]
  add_cell AND4x1_ASAP7_75t_R eco_fill_commit_and4_$group [lrange $equal_nets [expr {$group * 4}] [expr {$group * 4 + 3}]] $net
  lappend group_nets $net
}
set half_nets {}
for {set half 0} {$half < 2} {incr half} {
  set net [new_net eco_fill_commit_half_$half]
  add_cell AND3x1_ASAP7_75t_R eco_fill_commit_and3_$half [lrange $group_nets [expr {$half * 3}] [expr {$half * 3 + 2}]] $net
  lappend half_nets $net
}
set commit_net [register_output $commit_register]
lappend changed_nets $commit_net
set commit_true [new_net eco_plan_commit]
add_cell INVx1_ASAP7_75t_R eco_plan_commit_inv [list $commit_net] $commit_true
set stale [new_net eco_fill_stale]
add_cell AND3x1_ASAP7_75t_R eco_fill_stale_and3 [list [lindex $half_nets 0] [lindex $half_nets 1] $commit_true] $stale

# every reader of plan_fill takes the live fill
# the register's QN holds the complement, so the live complement is QN or stale; the scan chain
# keeps the register's own output, also where a hold buffer of the shift path lies between
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}
set fill_net [register_output $fill_register]
set live [new_net eco_plan_fill_live_n]
set moved {}
foreach iterm [$fill_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[scan_only $iterm]} continue
  lappend moved $iterm
}
if {![llength $moved]} {
  error "eco: plan_fill drives no logic"
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $live
}
add_cell OR2x2_ASAP7_75t_R eco_plan_fill_live_or2 [list $fill_net $stale] $live
lappend changed_nets $fill_net

# fence bits through a release
# a register by its RTL name, whatever cell suffix synthesis gave it
proc flop_named {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $register"
  }
  return [lindex $found 0]
}
proc nor_of {register} {
  set net [[$register findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match NOR2x* [[$gate getMaster] getName]]} {
        error "eco: [$register getName] is fed by [[$gate getMaster] getName], not a NOR2"
      }
      return $gate
    }
  }
  error "eco: [$register getName] has no driver"
}
# the NOR2 input that is not the given net
proc other_input {gate net} {
  set others [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq $net} continue
    set iterm
  }]
  if {[llength $others] != 1} {
    error "eco: [$gate getName] does not read [$net getName] on exactly one input"
  }
  return [lindex $others 0]
}

# each stage register takes its predecessor through a NOR2 with the release mask; both inputs
# of that NOR2 now take the predecessor's QN, so the stage keeps the bit
set rewired {}
for {set bit 0} {$bit < 2} {incr bit} {
  set release_net {}
  for {set stage 1} {$stage < 3} {incr stage} {
    set previous [[[flop_named "stage_fence\[[expr {$stage - 1}]\]\[$bit\]"] findITerm QN] getNet]
    set gate [nor_of [flop_named "stage_fence\[$stage\]\[$bit\]"]]
    set mask_pin [other_input $gate $previous]
    set mask_net [$mask_pin getNet]
    if {$release_net ne {} && $mask_net ne $release_net} {
      error "eco: stage $stage of fence bit $bit reads [$mask_net getName], not [$release_net getName]"
    }
    set release_net $mask_net
    $mask_pin disconnect
    $mask_pin connect $previous
    lappend rewired "[$gate getName]/[[$mask_pin getMTerm] getName] from [$mask_net getName] to [$previous getName]"
    lappend changed_nets $previous $mask_net
  }

  # the park keeps only the fences that still hold: the NOR2 of result_fence takes
  # release_mask or a slot that is no longer active
  set fenced [[[flop_named "stage_fence\[2\]\[$bit\]"] findITerm QN] getNet]
  set gate [nor_of [flop_named "result_fence\[$bit\]"]]
  set mask_pin [other_input $gate $fenced]
  if {[$mask_pin getNet] ne $release_net} {
    error "eco: result_fence\[$bit\] reads [[$mask_pin getNet] getName], not the release mask [$release_net getName]"
  }
  set inactive [[[flop_named "slot_active\[$bit\]"] findITerm QN] getNet]
  set gone [new_net eco_fence_gone_$bit]
  add_cell OR2x2_ASAP7_75t_R eco_fence_gone_or2_$bit [list $release_net $inactive] $gone
  $mask_pin disconnect
  $mask_pin connect $gone
  lappend rewired "[$gate getName]/[[$mask_pin getMTerm] getName] from [$release_net getName] to [$gone getName]"
  lappend changed_nets $release_net $inactive $gone
}

# places at the centre of each cell's pins, then legal sites with every other cell held
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
# the xnors first, which sit between placed registers, then the tree from its inputs
foreach inst $added {
  set place [centre_of $inst]
  if {![llength $place]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $results/eco_placement.rpt

# new routes for every net whose pins changed
foreach net [concat $changed_nets [lmap iterm $moved { $iterm getNet }]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

file delete -force $results/eco_drc.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $results/eco_drc.rpt]} {
  set channel [open $results/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco route: $violations violations left"
if {$violations} {
  write_db $results/eco_failed.odb
  error "eco: detailed route left $violations violations, see $results/eco_drc.rpt"
}

# what changed
puts $eco_report "added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $eco_report [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $eco_report "removed 0"
puts $eco_report "resized 0"
puts $eco_report "rewired [llength $moved] loads of [$fill_net getName] to [$live getName]"
foreach line $rewired {
  puts $eco_report "rewired $line"
}
close $eco_report

write_db $results/route.odb
write_def $results/route.def
