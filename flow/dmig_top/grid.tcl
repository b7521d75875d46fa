add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen sets the middle of the first (VSS) strap at the offset from the core's edge and the VDD
# strap one width and spacing further on

# the partitions' supply pins are M6 straps at a 4.32 um pitch, a VSS and a VDD pin 0.384 um
# apart; each partition draws about 37 mW, and the drop analysis takes that current at the
# middle of each of the pins, so the M7, M8 and M9 straps over a partition are laid out from
# that middle (partition_x and partition_bottom, from macros.tcl)
set partition_middle [expr {$partition_x + $partition_width / 2.0}]
set partition_pin_vss [expr {$partition_bottom + 1.59}]
set core_x [expr {$core_left}]
set core_y [expr {$core_bottom}]
proc grid_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# rails, straps and the M8 and M9 mesh that carries the supply in
# M8 is as dense as its 1 um spacing allows (1.16 um straps, a VSS and a VDD every 4.32 um),
# each strap 0.888 um from a partition supply pin of its net; no signal is routed above M7
# M9 holds the block's supply pins, a VSS and a VDD strap 1.3 um either side of each partition's
# middle and 16 pairs to the partition pitch
set m8_offset [grid_offset [expr {$partition_pin_vss - 0.888}] $core_y 4.32]
set m9_pitch [format %.3f [expr {$partition_pitch / 16.0}]]
set m9_offset [grid_offset [expr {$partition_middle - 1.3}] $core_x $m9_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.51
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.16 -spacing 1.0 -pitch 4.32 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the V6 cuts tighter than the kit's spacing rule, so their pitch is set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the same trap on V8, where the default array breaks the rule on its wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps over each land on its M6 supply pins, at twice the core's density, with
# a VSS and a VDD strap 0.384 um either side of the partition's middle
set m7_offset [grid_offset [expr {$partition_width / 2.0 - 0.384}] 0 4.32]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dmig_port} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 4.32 -offset $m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# kit macros: their M4 supply bars meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
