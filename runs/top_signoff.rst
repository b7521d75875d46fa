Sign-off timing of the routed top
=================================

Sign-off's timing groups were run on the routed top (run 38), with the partition by its routed
abstract and its slow, fast and typical models. Functional setup and hold passed at every
corner. Two groups failed:

    fail port_buffers: 349 ports meet logic with no buffer or pad between: hcpl0_hdr[0], ...
    fail setup/shift/SS: -3.5374 ns (at least 0), test_mode to apb_rst_stage_n$_DFF_P_/D
    fail removal/shift/SS: -0.09466 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN

The port buffers fail on the host ports, which the placement stage leaves bare because they
run straight into a partition pin. Sign-off counts the partition's pin as logic. A buffer
there can only be placed south of the partition (run 35 lost 90 ps to that), so the fix needs
a strip of rows between the partitions and the north edge, or another reading of the rule.
It is not done.

Both shift failures came from the constraints. In shift mode ``test_mode`` was a free input
with a 4 ns budget against ``clk``, and through the reset bypass it reached the pclk reset
stage, where the 1 ns bound between the clocks applies. The shift branch now holds
``test_mode`` at 1, as the tester does. ``rst_n`` kept its removal check against the
synchronizers' clear pins in shift mode, which the functional branch already excludes. The
shift branch now excludes the hold and removal checks from the resets to those clear pins only,
so that the resets' paths through the bypass keep theirs.

The flow's own timing of run 38 in shift mode with the changed constraints gives a worst setup
slack of +377 ps and a worst hold slack of +4.23 ps, and ``check_setup`` lists nothing. Sign-off
has not been run again on them.
