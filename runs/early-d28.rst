Run early-d28: constraints against the limits before routing
===========================================================

``signoff run signoff/lionfish_dcc.toml --early build/lionfish_dcc/global_place.odb``
was run on the globally placed and stitched database of run place-d28, with
both modes (``func`` and ``shift``) at every corner.

The first run failed on the port budgets. The limits give budgets to the scan
ports in shift mode only and to the functional ports in functional mode only,
and the check wants every port that has a delay in a mode to have a budget in
that mode::

    fail input_delay/shift: ch_cmd_rd_credit, ch_cmd_wr_credit, ch_rd_data[0] and 1264 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at SS)
    fail crossings/func: clk_mem to clk_ring: no bound on the paths to
         ring_out_data[0]$_DFF_P_/SE, ring_out_data[10]$_DFF_P_/SE and 153 more

Bounding the functional ports by ``set_max_delay`` in shift mode passed, but
the exception check then took 700 s. The configuration now gives those ports
their own budgets instead: the scan ports 625 ps in functional mode, where
they shift at ``clk_mem``, and the functional ports and ``scan_en`` 5 ns in
shift mode, where the tester drives and strobes them at the scan clock. The
false setup path on ``scan_en`` removed the bound on its crossing into
``clk_ring``, so it became a 5 ns ``set_max_delay``.

=====================  ===========  ===========  =======
figure                 first run    new budgets  renamed
=====================  ===========  ===========  =======
failed items           7            2            0
exceptions             9            9            9
run time (s)           112          99           85
=====================  ===========  ===========  =======

Two items then still failed, both on the command credits. The limits name
them ``ch_cmd_credit*``, which matched no port while the ports were called
``ch_cmd_rd_credit`` and ``ch_cmd_wr_credit``::

    fail input_delay/func: ch_cmd_rd_credit, ch_cmd_wr_credit: no [[timing.port]] gives input_ns
    fail unmatched: [[timing.port]] ch_cmd_credit* matches no port

The ports were renamed to ``ch_cmd_credit_rd`` and ``ch_cmd_credit_wr``, and
the SDCs followed. The early run on the same placement then passes::

    PASS  exceptions   3 of 3 items passed, 81 s
    PASS  constrained  19 of 19 items passed, 81 s
    PASS  sdc          20 of 20 items passed, 84 s
    SIGNOFF PARTIAL lionfish_dcc (not signed off): 5 passed

The early run judges no slack, clock latency or reference pin, so the
``at_mean_arrival`` budgets are first held to the limits by the whole run
after the clock tree.
