# floorplan
# the fourth way and its logic add about 780 um2 to the routed partition (about 6,590 um2 of
# cells, taps and macros), which 52% utilization and about 2:1 turn into this outline
set die_width 160.704
set die_height 82.08
set clock_pin_x 80.352

# routing
set route_slew_margin 10
