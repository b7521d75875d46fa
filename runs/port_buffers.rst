Port buffers and repair on extracted wires
==========================================

Sign-off's timing groups on the routed partition (run 32) passed every slack, clock and
constraint check, and failed one electrical item:

    fail port_buffers: 72 ports meet logic with no buffer or pad between

The placement stage now puts a buffer on every port before its electrical repair. The
partition took 206 input and 139 output buffers, and sign-off's timing groups then passed in
full (run 34: setup +59.6 ps, hold +9.9 ps).

At the top the same step broke timing (run 35). The host pins sit on the north edge straight
above the partitions, so the buffer of ``hcpl1_ready`` could only be placed south of
``u_port1``, and the wire ran down past the block and back up to its pin. That cost 90 ps and
left -111.33 ps. A port whose net reaches only pins of a hardened block is now left bare,
because the block buffers the pin at its own edge.

Run 36 then met timing on the global routes (+0.92 ps) but missed after detailed routing and
extraction (-16.65 ps). The failing paths were fabric inputs with up to nine hold buffers:

    fcpl3_hdr[4] (in) -> input11565 -> hold14038 ... hold16703 -> u_fcpl_stage3.pin_hdr[4]/D

At FF that path had 86 ps more hold slack than it needed, so the hold repair on estimated
wires had padded it for a clock that the extraction did not show. The routing stage now
extracts after the detailed route, repairs setup and then hold on the extracted wires, and
routes the changes incrementally.

============================== ============= ============= =============
Top, after extraction          run 36        run 37        limit
============================== ============= ============= =============
WNS, SS                        -16.65 ps     +0.09 ps      0
TNS                            -279 ps       0             0
worst hold                     +3.08 ps      +13.42 ps     0
router violations              0             0             0
============================== ============= ============= =============

The repair on extracted wires added 2,253 hold buffers at the top, since most of its
endpoints had less than the 10 ps hold margin once the clock was extracted. Sign-off has not
yet been run on the top, so whether its own top-level port buffer check accepts the bare host
ports is open.
