# file: port/dmig_port.sv
# test: sweep_every_set
# expect: not 512, after the first request to each of its 512 pages since the core reset
# The port's reset sweep ends after set 254 and leaves set 255 as it was.
s/if (sweep_set == 8'd255)/if (sweep_set == 8'd254)/
