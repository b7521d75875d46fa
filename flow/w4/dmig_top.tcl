# floorplan
# the wider partition at the same 10.368 um channel, and an outline of 3:1
set die_width 760.32
set die_height 253.26
set partition_pitch 171.072

# routing
set route_slew_margin 10
