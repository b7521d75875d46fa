# expect host_pins_north
/^    - hreq_valid + NET hreq_valid /,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 42 ) N ;/
