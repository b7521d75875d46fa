set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# slow corner alone up to placement, slow and fast from the clock tree on
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

set_dont_use $::env(DONT_USE)

# wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints, with names that match nothing as errors
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {![llength [::strict_QUERY -quiet {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# every cell on both supplies
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# constraints that cover every endpoint
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  # once port delays follow the tree, the layout tool lists inputs that drive nothing as
  # unconstrained endpoints (unused bits of tbl_rdata and apb_pwdata), which are no paths at all
  set gaps {}
  set listing ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)$} $line -> listing]} {
      lappend gaps $line
    } elseif {$listing eq "unconstrained endpoints." && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
        continue
      }
      lappend gaps "  $name"
    }
  }
  set gaps [lsearch -all -inline -not -regexp $gaps {^Warning: There (?:is|are) [0-9]+ unconstrained endpoints.$}]
  if {[llength $gaps]} {
    error "constraints leave paths open: [join [lrange $gaps 0 9] {, }]"
  }
}

# macros by master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / 1000.0} }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# every macro fixed, inside the core and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# insertion delay of the latest corner to every register, macro and partition clock pin
proc report_insertion {file} {
  set arrivals {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set kind registers
      switch -glob [get_property [$pin instance] ref_name] {
        fakeram* { set kind macros }
        dmig_* { set kind partitions }
      }
      dict lappend arrivals "[get_name $clock] $kind" [get_property $pin arrival_max_rise]
    }
  }
  set channel [open $file w]
  dict for {kind values} $arrivals {
    if {![llength $values]} continue
    set values [lsort -real $values]
    puts $channel [format "%s %d insertion %.1f to %.1f spread %.1f" $kind [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  close $channel
}
