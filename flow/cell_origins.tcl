# placed standard cells of a level by origin at one saved stage
# the origin is read from the names that each step gives its cells
set kinds {synthesis port_buffer repair hold_buffer clock_tree spare}
set aside {tap fill block}

proc origin {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffer
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffer
  }
  if {[regexp {^(rebuffer|split|max_length|load_slew|max_cap|wire)[0-9]+$} $name]} {
    return repair
  }
  # copies of clock gates and the buffers on their enables come from the tree builder
  if {[regexp {^(clkbuf|clkload|clone_|clkgate_enable)} $name]} {
    return clock_tree
  }
  if {[string match spare_* $name]} {
    return spare
  }
  return synthesis
}

# one stage a session, each adding its row
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
foreach kind [concat $kinds $aside] {
  set count($kind) 0
}
foreach inst [[ord::get_db_block] getInsts] {
  incr count([origin $inst])
}
set cells 0
foreach kind $kinds {
  incr cells $count($kind)
}

set header [expr {![file exists $::env(REPORT)] || [file size $::env(REPORT)] == 0}]
set report [open $::env(REPORT) a]
if {$header} {
  puts $report [format "%-12s %s %9s  %s" stage [join [lmap kind $kinds {format %11s $kind}] " "] cells [join [lmap kind $aside {format %7s $kind}] " "]]
}
puts $report [format "%-12s %s %9d  %s" $stage [join [lmap kind $kinds {format %11d $count($kind)}] " "] $cells [join [lmap kind $aside {format %7d $count($kind)}] " "]]
close $report
