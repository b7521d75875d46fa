# file: top/dmig_l2_cache.sv
# test: sweep_every_set
# expect: not 2048, for the first request to each page since the core reset
# The second level's reset sweep ends after set 2046 and leaves set 2047 as it was.
s/if (sweep_index == 11'd2047)/if (sweep_index == 11'd2046)/
