Partition sign-off, first whole runs
====================================

The partition's routed layout of run 38 (commits 6ed7aac and 1cf4c09: RTL, bench and flow as
there) was judged twice by the whole sign-off run, ``signoff run signoff/dmig_port.toml``. The
first run, with the bench of 8ec5ed8, failed six checks. The second, after the fixes below,
fails only drc. Its figures are in ``runs/signoff.csv`` (written with ``--record``).

======================= ========================================= ==================================
Check                   First run                                 Second run
======================= ========================================= ==================================
structure               3 unread inputs not listed                pass (listed with their reason)
electrical              72 ports with no buffer                   pass (13 of 13)
gatesim                 credit assertion fires from random starts pass (24 of 24)
mutants                 23 of 30 caught (bar 26)                  29 of 30, control 16 of 20: pass
drc                     M4.S.2 50, M4.W.5 72 markers              M4.S.2 36, M4.W.5 36 markers
record                  no row in runs/signoff.csv                written
slack, timing groups    pass                                      pass (setup +58.4 ps, hold +12.9 ps)
======================= ========================================= ==================================

Lines from the second run::

    PASS  slack        36 of 36 items passed, 332 s
    PASS  ir           2 of 2 items passed, 1105 s
    FAIL  drc          3 of 5 items passed, 1248 s
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (48.50, 58.96) ...
            fail rule/M4.W.5: 36 of 'Min. horizontal width of M4 : 44nm' at (48.50, 35.20) ...
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1340 s
    SIGNOFF FAIL dmig_port (not signed off): 26 passed; failed: drc

The gate-level runs failed because flops start at random and the reset tree can pass a short
false reset before the real one, so the top's assertions saw unreset state two cycles in; each
checking unit now arms its assertions after eight cycles of held reset. The port buffers came
from ``buffer_ports`` in the flow (runs/port_buffers.rst). The mutants were caught by the
error injection and tighter checks of the bench (1cf4c09).

Every DRC marker lies on the pin column of the first way, the mirrored macro at x = 31.806 um,
whose pins end at x = 48.526 um. The other mirrored way and the unmirrored one show none, so the
pin column's place against the routing grid is the suspect. Static IR drop was 0.63% on VDD
and 0.58% on VSS against the partition's share of 1.0%; the macro powers are the
specification's, so the drop is an estimate. The DRC deck ran on 36 of 128 windows.

A first attempt moved the whole way bank one site east, on the guess that the first way's pin
column sat off the routing grid. In a side build the drc check then found 118 markers of the
same two rules, moved with the macro to x = 48.56 um, so the guess was wrong and the change
was taken back. The other mirrored way lies outside the 36 windows that the deck sampled, so
mirroring itself (MY) is the next suspect.
