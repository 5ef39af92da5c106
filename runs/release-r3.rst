Run release-r3: release 2.0 from an empty build folder to the sign-off command
=============================================================================

Run release-r3 ran ``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` at 21:53 in
a clone of commit d09b819 with an empty build folder. As the route stage began (22:41) its make
was stopped and started again with ``ROUTE_THREADS=14``, so that the detailed routes, which are
most of the run, took the cores that nothing else used; the content stamps took synthesis to
the clock tree as made. Every other stage ran on 8 threads.

Stages up to the detailed route
-------------------------------

Every figure equals runs trial-r2's and release-r2's (``runs/trial-r2.rst``,
``runs/release-r2.rst``): 49,999 cells from synthesis, place setup +0.3 ps, 63,631 cells after
the tree (3,482 hold buffers, 3.57% of cell area), global route overflow 0 and -42.6 ps of setup
at SS after its hold repair of 59 cells.

Detailed route
--------------

::

    detailed route time: 5431 s
    detailed route violations: 0
    detailed route antenna violations: 0

The violation count of each iteration was 45,948, 14,726, 12,888, 2,071, 653, 413, 333, 241,
156, 87, 16, 9, 8, 4, 4, 4, 1, 1, 1 and 0: on 14 threads the route differs from release-r2's on
8 (1 violation left after 40 iterations, 6,497 s), so the flow repeats exactly only at a fixed
thread count of the detailed route. It took 16% less time.

Threshold ECO
-------------

::

    eco func before slow: setup WNS -80.4 ps, TNS -5243.4 ps, hold WNS 9.7 ps, TNS 0.0 ps
    eco func: 141 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 9.7 ps, TNS 0.0 ps
    eco shift before fast: setup WNS 4217.6 ps, TNS 0.0 ps, hold WNS -4.1 ps, TNS -9.3 ps
    eco shift: no setup violation, no change

Clock-pin slew stage
--------------------

::

    clock slew: worst register clock-pin slew 76.6 ps, 2 nets over 58.0 ps
    clock slew: clock_gate162_1_1_net (BUFx16f_ASAP7_75t_SL, 18 loads, 76.6 ps) gets clock_slew_copy_1 for 8 loads at (136.34, 37.94) um
    clock slew: clock_gate372_1_1_net (BUFx16f_ASAP7_75t_SL, 18 loads, 70.1 ps) gets clock_slew_copy_2 for 8 loads at (121.30, 37.56) um
    clock slew: 2 copies, 18 nets of them and 2 cells beside them routed again
    clock slew: detailed route 0 violations, 1587 s
    clock slew after: worst register clock-pin slew 55.3 ps, 0 nets over 58.0 ps
    check_opens: 67460 nets, 0 open

The same two tracker leaves as in release-r2 were over the stage's 58 ps at SS, on this run's
own route, and each got a copy of its driver for 8 of its 18 registers. The stage's detailed
route went from 506 violations to 0 in six iterations.

Hold ECO
--------

::

    hold eco func before fast: setup WNS 155.5 ps, hold WNS 0.2 ps, TNS 0.0 ps
    hold eco func: 4 cells added, 2 resized, 32 nets of them and 7 cells beside them routed again
    hold eco func: detailed route 0 violations, 981 s
    check_opens: 67464 nets, 0 open
    hold eco shift before fast: setup WNS 4217.2 ps, hold WNS -4.5 ps, TNS -8.1 ps
    hold eco shift: 4 cells added, 0 resized, 20 nets of them and 7 cells beside them routed again
    hold eco shift: detailed route 0 violations, 822 s
    check_opens: 67468 nets, 0 open
    hold eco: second pass, on the routed wires of the first
    hold eco func before slow: setup WNS 5.1 ps, hold WNS 17.1 ps, TNS 0.0 ps
    hold eco func before fast: setup WNS 156.6 ps, hold WNS 4.0 ps, TNS 0.0 ps
    hold eco func: no hold miss, no change
    hold eco shift before fast: setup WNS 4217.2 ps, hold WNS -4.0 ps, TNS -4.0 ps
    hold eco shift: 0 cells added, 0 resized, 0 nets of them and 0 cells beside them routed again

As in release-r2, the second pass's shift session found one endpoint under 0 ps and
``repair_timing -hold`` changed nothing; the hold-fix stage takes such endpoints.

Hold-fix stage
--------------

::

    hold fix func: 0 endpoints under 4 ps
    hold fix shift: u_ring.u_node.header_address\[0\]$_DFF_P_/D at -4.0 ps
    hold fix shift: u_ring.u_node.mirror_ue_set\[14\]$_DFF_P_/D at 1.4 ps
    hold fix: hold_fix_122044 (HB4xp67_ASAP7_75t_L) ahead of u_ring.u_node.header_address[0]$_DFF_P_/D
    hold fix: hold_fix_222045 (HB4xp67_ASAP7_75t_L) ahead of u_ring.u_node.mirror_ue_set[14]$_DFF_P_/D
    hold fix func: u_ring.u_node.header_address[0]$_DFF_P_/D was -4.0 ps of hold, setup slack now 4715.2 ps
    hold fix func: u_ring.u_node.mirror_ue_set[14]$_DFF_P_/D was 1.4 ps of hold, setup slack now 996.3 ps
    hold fix: 2 delay cells, 13 nets of them and 2 cells beside them routed again
    hold fix: detailed route 0 violations, 949 s
    final fill: 61491 decap cells, 40161 filler cells
    final slow setup WNS: 5.1 ps, TNS: 0.0 ps, hold WNS: 17.1 ps, TNS: 0.0 ps
    final fast setup WNS: 156.6 ps, TNS: 0.0 ps, hold WNS: 4.0 ps, TNS: 0.0 ps

The stage found the same two shift-mode endpoints as in release-r2, on this run's route, and
put the same delay cell ahead of each. The final stage's report times functional mode only;
the sign-off command times both modes (below).

Skew schedule report and cell table on the final database (``make views``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12208    323.0     52.0         349.4         55.3
    fast      12208    221.5     42.9         247.6         52.4

    group               sinks  SS plan  SS mean        SS range  FF plan  FF mean        FF range
    channel_commands      603     -100   -106.7 -111.9 to -103.9      -60    -73.7  -79.2 to -70.3
    srams                   8      -70    -60.4  -61.2 to -58.6      -42    -31.9  -32.6 to -30.1
    intake                 71        0     -3.1   -13.1 to -1.8        0      0.1     -7.9 to 1.5

    PASS every limit met
    standard cells, without fill, decap and tap         64143
    SLVT share of standard cells (%)                     3.43   <= 25  PASS
    hold-buffer share of standard-cell area (%)          4.07    < 10  PASS
    core utilization, cells and macros (%)              56.92

The insertion delay is 349.4 ps, 0.6 ps under the limit.

.. image:: layout-release-r3.png

The picture is the routed final database (``make gds``).

Sign-off
--------

The views were written at 02:38, and ``make signoff`` started the sign-off command
(``signoff run signoff/lionfish_dcc.toml -j 8 --record``) at about 02:47 with the project's
checks beside it. Its verdict, at 04:00, was SIGNOFF FAIL with 24 checks passed and four in
error (``excerpts/release-r3-signoff.txt``):

- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``: "openroad had not finished after 60
  minutes (patience = 3 triples every time-out)". The four share the timing audit at SS, one
  single-threaded OpenROAD session a mode, both of which ran at full load on one core each from
  about 03:01 until the time-out. In run trial-r3 the same checks ended 3,288 s after that run's
  start. Those four checks did not judge this layout: clock-pin slew at TT, insertion and skew
  against the command's limits, the SDC and the exceptions are not signed off here.
- Every other check passed. ``slack``, 48 of 48 items: setup +5.065 ps at SS
  (``u_tracker.dep[228]`` to ``u_wbuf.g_row[21].u_gate.u_cell_copy_3/ENA``), hold +4.009 ps at
  FF in both modes (``u_tracker.g_entry[17].tag_q[6]`` to entry 16's scan input) and +16.9 ps at
  SS. ``routing``: 0 of 67,498 signal nets open, 0 violations, 0 shorts. ``drc`` on 85 of the 425
  windows, ``lvs``, ``equiv``, ``gatesim``, ``crossings``, ``electrical``, ``ir`` (VDD 1.41%, VSS
  1.65%), ``bench``, ``coverage`` and ``mutants`` passed.
- ``record``: N/A, 27 figures written to ``runs/signoff.csv``, which this commit holds.

The configuration now sets ``patience = 4``, four times the default time-outs; no run has used
it yet.

The project's checks
--------------------

check-floorplan (7 of 7; 16 chains of 814 to 815 flops, 13,029 scan flops), sram-checks (16
checks), scan-sim (a shift through all 16 chains, 257 bits compared in each), four-state,
check-resets, check-cells, skew-report and check-views passed. stream-rate failed, as listed
(``stream_rate`` in ``signoff/pending``: 0.938 lines a cycle over 2,400 cycles against 0.995).
bench-deep was building its 48-entry bench, and ir-columns had not started, when the run was
stopped at 04:03 so that the work could land. Its build folder holds every stage up to the
views and the sign-off command's results.
