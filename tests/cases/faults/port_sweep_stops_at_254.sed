# file: port/dmig_port.sv
# test: sweep_every_set
# expect: of each of its 256 sets since the core reset
# The port's reset sweep ends after set 254 and leaves set 255 as it was.
s/if (sweep_set == 8'd255)/if (sweep_set == 8'd254)/
