Routed levels
=============

Both levels routed without overflow or violations. The partition's tightest global-route
cell, at the mouth of the first way channel, was filled to 117% of what detailed routing can
take, and 0.9% of the die was above 100%. The top was nowhere above 93%.

Timing at SS and FF after extraction with the platform's rules, in run 38:

============================== ============== ============== ===============
Measure                        partition      top            flat
============================== ============== ============== ===============
WNS, SS                        +56.11 ps      +12.57 ps      +14.06 ps
TNS                            0              0              0
worst hold, SS and FF          +13.00 ps      +13.46 ps      +13.00 ps
insertion to registers         144.0-164.0    377.6-417.1    377.6-417.1 ps
insertion to memories          160.8-166.5    315.3-391.5    315.3-418.7 ps
standard cells, taps aside     19,908         40,605         120,237 in all
detailed route, 8 threads      7.0 s          12.3 s
============================== ============== ============== ===============

The flat run links both routed netlists with each partition copy under its own extraction.
The first final run did not time the extracted wires, because the extraction reaches the timer
only through a SPEF that is read back. It showed +169.43 ps of setup and -20.08 ps of hold. The
final stage and the views now write the SPEF and read it again.

The placed total is 4 x 17,311 + 37,957 = 107,201 cells, and the routed total 120,237, against
the planned 99,000. Most of the growth from placement is hold buffers: on the memories'
inputs, on the partition inputs padded for the skew between the levels, and at the top after
the repair on extracted wires. The top's RTL also grew from 24,408 to 27,582 cells after the
outline was derived.

The top's test_mode net reached the partitions with 1.06 ns of slew in run 37, because the
repair passes over nets that are constant under case analysis. The placement stage now repairs
the test pins with the case analysis lifted, and no slew, capacitance or fanout violation is
left at either level.

The top's fill takes 3.4 million filler cells, so its GDS is 355 MB and its merge takes six
minutes. Not run: sign-off's DRC, LVS, IR and antenna checks, and the shift mode in the flow's
own timing.
