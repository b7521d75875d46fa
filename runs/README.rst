Runs
====

Each row is one run of the flow that decided something. Times are at SS with the 5% derates
unless stated, and hold is the worst of SS and FF from the clock tree on. Areas are of the
standard cells and macros, fill aside. The records named in the last column give the cause and
the fix.

=== ========= =============== ======== ==== ====== ============ === ======== ================
Run Level     Stage reached   WNS (ps) TNS  Hold   GR overflow  DRC Area um2 Record
=== ========= =============== ======== ==== ====== ============ === ======== ================
20  dmig_port place           +25.75   0    -6.44  (gpl 0.0993) n/a 5,585    three_ways.rst
21  dmig_top  place           +34.47   0    -6.57  (gpl 0.0987) n/a 63,452   three_ways.rst
22  dmig_port cts             n/a      n/a  n/a    n/a          n/a n/a      port_clock.rst
24  dmig_port cts             +34.90   0    +10.00 n/a          n/a 5,806    port_clock.rst
26  dmig_top  cts (stopped)   n/a      n/a  n/a    n/a          n/a n/a      top_clock.rst
27  dmig_top  cts             +0.09    0    -31.02 n/a          n/a n/a      top_clock.rst
28  dmig_port final           +26.27   0    +8.34  0            0   5,826    routed.rst
30  dmig_top  final           +41.20   0    +7.32  0            0   64,589   routed.rst
31  both      flat timing     +26.27   0    +7.32  n/a          n/a n/a      routed.rst
32  dmig_port sign-off timing +40.8    0    +8.1   n/a          n/a n/a      port_buffers.rst
33  dmig_port final           +56.22   0    +10.72 0            0   5,822    port_buffers.rst
34  dmig_port sign-off timing +59.6    0    +9.9   n/a          n/a n/a      port_buffers.rst
35  dmig_top  cts (stopped)   -111.33  n/a  n/a    n/a          n/a n/a      port_buffers.rst
36  dmig_top  final           -16.65   -279 +3.08  0            0   n/a      port_buffers.rst
37  both      final, flat     +0.62    0    +13.00 0            0   64,788   port_buffers.rst
38  both      final, flat     +12.57   0    +13.46 0            0   64,698   routed.rst
39  dmig_top  sign-off timing pass (f) 0    +13.2  n/a          n/a n/a      top_signoff.rst
40  dmig_top  shift timing    +377     0    +4.23  n/a          n/a n/a      top_signoff.rst
41  dmig_port final           +26.45   0    +14.20 0            0   5,872    top_strip.rst
42  dmig_top  route (stopped) n/a      n/a  n/a    0            8   n/a      top_strip.rst
43  dmig_top  final           -4.04    -10  +13.60 0            0   64,889   top_strip.rst
44  dmig_port final           +27.76   0    +13.37 0            0   5,813    top_strip.rst
45  dmig_top  final           +12.01   0    +10.59 0            0   64,992   top_strip.rst
46  both      flat timing     -3.53    -6   +10.59 n/a          n/a n/a      top_strip.rst
47  dmig_top  sign-off groups +11.7    open +10.3  n/a          n/a n/a      top_strip.rst
48  dmig_port final           +65.59   0    +14.51 0            0   5,797    top_strip.rst
49  dmig_top  final           +27.24   0    +11.10 0            0   65,036   top_strip.rst
50  both      flat timing     +32.21   0    +11.10 n/a          n/a n/a      top_strip.rst
51  dmig_top  sign-off groups open     n/a  n/a    n/a          n/a n/a      top_strip.rst
52  dmig_port sign-off groups +72.5    0    +13.2  n/a          n/a n/a      top_strip.rst
53  dmig_port final           +27.76   0    +13.37 0            0   5,813    main_build.rst
54  dmig_top  final           +19.40   0    +10.73 1            0   65,094   main_build.rst
55  both      flat timing     +17.70   0    +10.73 n/a          n/a n/a      main_build.rst
56  dmig_port sign-off, whole +32.1    0    +13.3  n/a          72  n/a      main_build.rst
57  dmig_port sign-off, whole +32.1    0    +13.3  n/a          72  n/a      main_build.rst
58  dmig_port ECO, final      +27.75   0    +13.37 0            0   5,818    eco.rst
59  both      ECO flat timing +17.68   0    +10.73 n/a          n/a n/a      eco.rst
60  dmig_port ECO sign-off    +32.1    0    +13.3  n/a          72  n/a      eco.rst
61  dmig_top  sign-off, whole killed   n/a  n/a    n/a          n/a n/a      signoff_top.rst
62  dmig_top  ECO sign-off    +25.5    0    +10.4  n/a          314 n/a      signoff_top.rst
63  dmig_top  final           +41.60   0    +10.40 0            0   65,204   closure.rst
64  dmig_top  drop estimate   n/a      n/a  n/a    n/a          n/a n/a      closure.rst
65  dmig_port sign-off drc    n/a      n/a  n/a    n/a          0   n/a      closure.rst
66  dmig_port sign-off, whole +32.1    0    +13.3  n/a          0   n/a      closure.rst
67  dmig_port final           +27.74   0    +14.12 0            0   5,786    closure.rst
68  dmig_port ECO, final      +27.73   0    +14.12 0            0   5,791    closure.rst
69  both      flat timing     +20.22   0    -4.01  0            0   n/a      closure.rst
70  both      final, flat     +14.59   0    +12.05 0            0   64,037   closure.rst
71  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      closure.rst
72  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      closure.rst
73  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      closure.rst
74  dmig_top  ECO sign-off    +12.4    0    +12.0  n/a          0   n/a      closure.rst
75  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      closure.rst
76  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      closure.rst
77  dmig_top  sign-off muts   n/a      n/a  n/a    n/a          n/a n/a      closure.rst
78  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      closure.rst
79  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      closure.rst
80  dmig_top  sign-off, whole +12.4    0    +12.0  n/a          0   n/a      closure.rst
81  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      closure.rst
82  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      closure.rst
83  dmig_top  ECO sign-off    +12.4    0    +12.0  n/a          0   n/a      release.rst
84  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      release.rst
85  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      release.rst
86  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      release.rst
87  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      release.rst
88  dmig_top  ECO sign-off    +12.4    0    +12.0  n/a          0   n/a      release.rst
89  dmig_port sign-off, whole +31.8    0    +13.8  n/a          0   n/a      release.rst
90  dmig_top  sign-off, whole +12.4    0    +12.0  n/a          0   n/a      release.rst
91  dmig_port ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      release.rst
92  dmig_top  ECO sign-off    +12.4    0    +12.0  n/a          0   n/a      release.rst
93  port_w4   final           +72.46   0    +12.79 0            0   6,591    w4.rst
94  port_w4   final, sign-off +24.0    0    +13.4  0            0   6,582    w4.rst
95  port_w4   final           +21.49   0    +13.78 0            0   6,582    w4.rst
96  top_w4    final, flat     +19.64   0    +12.65 0            0   n/a      w4.rst
97  top_w4    sign-off, part  pass     0    pass   n/a          0   n/a      w4.rst
98  port_w4   sign-off, whole +24.0    0    +13.4  n/a          0   n/a      w4.rst
99  top_w4    sign-off, whole +15.6    0    +12.3  n/a          0   n/a      w4.rst
100 port_w4   release run     +24.0    0    +13.4  n/a          0   n/a      w4.rst
101 top_w4    release run     +15.6    0    +12.3  n/a          0   n/a      w4.rst
102 top_w4    final, flat     +13.56   0    +11.67 0            0   n/a      core_reset.rst
103 top_eco   final, flat     +22.63   0    +12.90 0            0   n/a      core_reset.rst
104 port_w4   release run     +24.0    0    +13.4  n/a          0   n/a      core_reset.rst
105 top_w4    sign-off, whole +11.9    0    +10.4  n/a          0   n/a      core_reset.rst
106 port_eco  ECO, final      +27.73   0    +14.12 0            0   n/a      core_reset.rst
107 top_eco   final, flat     +11.77   0    +12.48 0            0   n/a      core_reset.rst
108 port_eco  ECO sign-off    +31.8    0    +13.8  n/a          0   n/a      core_reset.rst
109 top_eco   sign-off, part  +18.1    0    +12.3  n/a          n/a n/a      core_reset.rst
110 port_eco  release run     +31.8    0    +13.8  n/a          0   n/a      core_reset.rst
111 top_eco   sign-off, whole +18.1    0    +12.3  n/a          0   n/a      core_reset.rst
112 top_eco   final, flat     +7.51    0    +13.07 8 tracks     0   n/a      sweep_fault.rst
=== ========= =============== ======== ==== ====== ============ === ======== ================

From run 53 on, every run was made in the main build with 8 layout threads. In the sign-off
rows the DRC column counts the deck's markers in its sampled windows. Up to run 62 they all lie
on the memories' own pin shapes, which the GDS then carried (main_build.rst); from run 65 on the
memories are empty cells in the GDS (closure.rst). Run 56 failed only its record of figures,
which run 57 wrote again, and runs 71 and 72 are the same pair after the outline change. Runs 72,
73, 75, 76, 78, 79 and 80 to 82 end in SIGNOFF PASS, 80 to 82 on the inputs of commit c743ed0.
Runs 83 to 85 are release runs (``--release``) in a fresh clone of commit 3b5f55f on a new
machine (``release.rst``): 84 and 85 end in SIGNOFF PASS, and 83 in SIGNOFF FAIL on levels and
record, because it was started before run 85 had judged the changed partition. Runs 86 to 88
are release runs in a fresh clone of commit bdf83ff on a second new machine, each partition's
run before its top's, and runs 89 to 92 come from one whole ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 67484ab (``release.rst``); all of them end
in SIGNOFF PASS.

Runs 93 to 99 are the four-way derivative's (release 1.1, ``w4.rst``), in ``build/w4``. Run 93
had the first outline, and run 94's sign-off, not recorded, failed on one scan-enable net's
slew and on a test that assumed three ways. Run 95 has the slew repair. Run 97 ran the top's
layout checks alone and was stopped before its last two. Runs 98 and 99 come from one
``make signoff-w4 SIGNOFF_FLAGS=--record`` and end in SIGNOFF PASS. Runs 100 and 101 come
from one whole ``make signoff-w4 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 02035f0
with an empty cache folder, and end in SIGNOFF PASS with every figure equal to the record.

Runs 102 to 111 carry the register-file change (``core_reset.rst``). Runs 102, 103 and 107 are
the tops laid out again from the patched RTL, 103 around the changed partition before its shift
path was kept and 107 around the partition of run 106, which keeps it. Runs 105, 108 and 111
wrote the record (``--record``) and end in SIGNOFF PASS, and runs 104 and 110 are release runs
of the partitions in the main build, which end in SIGNOFF PASS. Run 109 was stopped unfinished
at the end of a session, after 23 passed checks, and run 111 is the whole run of the same top.

Run 112 is release 1.0.1's top rebuilt by ``make eco-top`` from the committed files on a new
machine with an empty cache folder (commit 439cee0). It differs from run 107, and a second
build gave the same files (``sweep_fault.rst``). Its GR column is the global router's last
count, which detailed routing cleared.

Runs 41 to 52 were made in a side build (``make BUILD=build/next``) with 4 layout threads, and
their layouts are not the ones in ``build/``. In run 39, "pass (f)" means that every functional
setup check passed, and shift mode failed as its record says. Hold before the clock tree is
with ideal clocks and no hold repair. The placement stages report the global placer's density
overflow in place of a routing overflow. The DRC column is the router's own count after
detailed routing. No DRC deck has been run on these layouts.

Pictures
--------

``figures/`` holds a picture of each level after placement and after routing, drawn by
``make pictures`` (``flow/pictures.py``, KLayout) from ``build/LEVEL/place.def`` and
``build/LEVEL/final.def``. Memories are blue, partitions orange, clock cells red and other
logic grey. The pictures were drawn from the layouts of runs 67 and 70 (commit 28e5103),
``dmig_port_eco_final.png`` and ``dmig_top_eco_final.png`` from the changed partition of run
106 and the top of run 107 (``make eco-pictures``), and the derivative's top from run 102.
