set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach param $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $param
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# registers as written
# scan replacement and the equivalence check pair flops by name, so none may be merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_self_check > $out/synth_self_check.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
