# inputs launched early by the skew between the levels
# the trunk and the partition's own tree scale differently from SS to FF, so at FF a top flop or
# a host pin can launch ahead of the partition's mean clock arrival; the repair pads the
# partition's input paths for that, while the constraints keep their least delay of 0
if {$boundary_hold_margin > 0} {
  set early_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend early_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$boundary_hold_margin}] $early_inputs
}
