Run release-r4: the sign-off command on run release-r3's layout, with patience = 4
===================================================================================

Run release-r4 ran ``make signoff THREADS=8 ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` at 04:51 in
a clone of commit d0748a7, with its build folder linked to run release-r3's (``runs/release-r3.rst``).
Commit d0748a7 changed only documents, ``runs/signoff.csv`` and the sign-off configuration's
``patience`` after d09b819, where release-r3 began, so the content stamps of every stage from
synthesis to the views matched and make rebuilt none of them. The layout judged here is release-r3's
routed database: its stage figures, skew report and cell table are in that record.

Sign-off
--------

The sign-off command (``signoff run signoff/lionfish_dcc.toml -j 8 --record``) started at 04:54
with the project's checks beside it, and ended at 06:14 after 4,794 s. Its verdict is **SIGNOFF
PASS**, 28 checks passed, with frozen, antenna, rebuilt, levels, faults and record not applicable
(``excerpts/release-r4-signoff.txt``):

- ``slack``, 48 of 48 items: setup +5.065 ps at SS (``u_tracker.dep[228]`` to
  ``u_wbuf.g_row[21].u_gate.u_cell_copy_3/ENA``), hold +4.009 ps at FF in both modes and +16.9 ps
  at SS (``ch_rd_data[163]`` to ``c0_data[163]``), recovery +829 ps and removal +51.0 ps at SS.
  Paths that touch the SRAMs are estimates, since their view is typical only.
- ``clocks``, 13 of 13 items: clock-pin slew 52.3 ps at TT in both modes (limit 60 ps, at
  ``msh_rsp_data[89]``); port-register skew of clk_mem 31.4 ps at SS, 30.2 ps at TT and 29.6 ps at
  FF (limit 62.5 ps, 3,551 port registers); 13,064 clock pins on the tree in each mode.
- ``sdc`` 20 of 20, ``constrained`` 19 of 19 (88,542 timed endpoints, none unconstrained) and
  ``exceptions`` 3 of 3 (9 exceptions, 14,273 excepted endpoints, each with its reason).
- ``routing``: 0 of 67,498 signal nets open, 0 violations, 0 shorts. ``drc`` on 85 of the 425
  windows that the command draws, ``lvs``, ``equiv``, ``gatesim`` (24 of 24), ``crossings``,
  ``electrical``, ``ir`` (VDD 1.41%, VSS 1.65%), ``bench``, ``coverage`` (100% of lines and
  branches) and ``mutants`` (29 of 30 and 19 of 20) passed.
- ``record``: 31 figures written to ``runs/signoff.csv``, which this commit holds.

The four checks that timed out in run release-r3 share the timing audit at SS, one
single-threaded OpenROAD session a mode. Both sessions started at 04:59:46; the shift session
ended at 06:09 and the functional one at 06:13:55, after 74 minutes, against the 80 minutes that
``patience = 4`` gives. That margin is small: a slower or busier machine can time out again.

The project's checks
--------------------

check-floorplan (7 of 7; 16 chains of 814 to 815 flops, 13,029 scan flops), sram-checks (16
checks), scan-sim (all 16 chains, 257 bits compared in each), four-state (1,466 clk_mem cycles, 0
unknown values), check-resets, check-cells (hold-buffer share 4.07%, utilization 56.92%),
skew-report (every limit met), check-views, bench-deep (the ``parked_pass`` run at 48 entries)
and ir-columns (every region within 3.0%) passed: 11 of the 12 steps of ``make signoff``,
counting the sign-off command. stream-rate failed, as listed (``stream_rate`` in
``signoff/pending``): 0.938 lines a cycle over 2,400 cycles against 0.995, in both of its runs.

The make ended with "11 passed, 1 failed" and exit status 2, from that listed miss.
