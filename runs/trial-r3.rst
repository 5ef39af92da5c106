Run trial-r3: make signoff on run trial-r2's layout
===================================================

Run trial-r3 ran ``make signoff THREADS=6 ROUTE_THREADS=8`` in a clone of commit cf918f8 whose
build folder was a copy of run trial-r2's (``runs/trial-r2.rst``). Trial-r2 had built release
2.0's RTL at commit 2729aaa; no input of the stages up to the threshold ECO changed between
the two commits (the RTL, constraints, ``flow/`` and the settings are equal), so the content
stamps let ``make`` take trial-r2's databases up to ``eco.odb`` and run the hold ECO, fill,
extraction, GDS, views, the sign-off command and the project's checks. It started at 15:32 and
the sign-off command ended at about 17:37.

The hold ECO and the final database
-----------------------------------

::

    hold eco func: 5 cells added, 0 resized, 31 nets of them and 6 cells beside them routed again
    hold eco func: detailed route 0 violations, 1398 s
    check_opens: 67463 nets, 0 open
    hold eco shift before fast: setup WNS 4217.3 ps, hold WNS -4.6 ps, TNS -8.3 ps
    hold eco shift: 4 cells added, 0 resized, 20 nets of them and 7 cells beside them routed again
    hold eco shift: detailed route 0 violations, 918 s
    check_opens: 67467 nets, 0 open
    final fill: 61492 decap cells, 40157 filler cells
    final slow setup WNS: 5.3 ps, TNS: 0.0 ps, hold WNS: 17.1 ps, TNS: 0.0 ps
    final fast setup WNS: 156.6 ps, TNS: 0.0 ps, hold WNS: 4.1 ps, TNS: 0.0 ps

The hold ECO's route cleared trial-r2's one route violation: sign-off's routing check found 0
violations, 0 shorts and 0 open nets, and its DRC passed (on 85 of the 425 windows that it
samples).

Skew schedule report on the routed database (``make skew-report``), at SS and FF::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12208    323.0     51.9         349.2         83.3
    fast      12208    221.5     42.6         247.6         81.2

    group               sinks  SS plan  SS mean        SS range  FF plan  FF mean        FF range
    channel_commands      603     -100   -106.7 -111.9 to -103.9      -60    -73.7  -79.2 to -70.3
    srams                   8      -70    -60.3  -61.1 to -58.5      -42    -31.8  -32.5 to -30.1
    intake                 71        0     -3.5   -13.6 to -2.3        0     -0.3     -8.3 to 1.0

The report's own limits (skew, insertion, offsets) pass; its clock-slew column is not one of
them.

Sign-off
--------

The sign-off command (``signoff run signoff/lionfish_dcc.toml -j 6``, without ``--record``)
gave SIGNOFF FAIL with 26 checks passed and three failed (``excerpts/trial-r3-signoff.txt``):

- ``slack``: hold in shift mode at FF, -4.1 ps, from ``ring_in_data[0]`` to
  ``u_ring.u_node.header_address[0]``, 1 of 42,444 endpoints. Every other item passed: setup at
  SS +5.3 ps (``u_tracker.scrub_turn`` to the read gate's enable, not an SRAM path), hold in
  functional mode +4.1 ps at FF.
- ``clocks``: clock-pin slew at TT 80.7 ps against 60 ps, at 14 of 13,056 pins, in both modes.
  The worst are the registers of ``clock_gate162_1_1_net``, the leaf of the tracker's entry 16:
  a BUFx16f driving 18 registers over 22 x 22 um, whose detailed route runs mostly on M2 and
  M3 (5.0 kohm of wire segments and 22.5 fF in its extraction). The leaf of entry 29 reaches
  67.6 ps (both read with the TT Liberty on ``final.spef``). The route stage's own wires come
  from the detailed route, and no stage of the flow read clock-pin slew after it.
- ``record``: the run was not recorded, so nine new bench figures are not in
  ``runs/signoff.csv``, and the endpoints that the nine exceptions cover rose from release 1.2's
  14,116 to 14,273. That count was not broken down by exception here; release 2.0's RTL has
  849 more synthesized cells than release 1.2's (49,991 in sign-off's count against 49,146).

The shift-mode hold miss: the hold ECO's shift session found 6 endpoints under its 4 ps margin,
worst ``header_address[0]`` at -4.6 ps, and ``repair_timing -hold`` ended reporting +4.1 ps.
Its four hold buffers went on ``ring_in_data[10]``, ``scan_in[10]``, ``scan_in[11]`` and one
scan hop, and none on the path from ``ring_in_data[0]``, which was at -4.0 ps in the flow's own
timing of the final database and -4.1 ps in sign-off's. No step of the flow timed shift mode
after that session. Run release-r2 showed why: on routed wires with nothing else to repair, the
repair listed that endpoint at -3.7 ps, inserted no cell and reported +4.1 ps, so it drops the
endpoint (``runs/release-r2.rst``). The reference register of the port budgets is not the
cause: with both corners loaded the flow picks ``u_rsp_queue.g_slot[1].line[404]``, sign-off at
FF picks ``u_tracker.g_entry[18].set_q[22]``, and the input delay at FF is 219.7 ps in the
flow's timing against 219.6 ps in sign-off's.

The project's checks
--------------------

check-floorplan, sram-checks, scan-sim (16 chains), four-state, check-resets, check-cells
(64,140 standard cells, SLVT 3.42%, hold buffers 4.07% of cell area), skew-report, ir-columns
(worst region 1.43%), check-views and bench-deep (``parked_pass`` at 48 entries, FIGURE
parked_pass_wait 32) passed. stream-rate failed as listed in ``signoff/pending``
(``stream_rate``): 0.937 lines a cycle after the retries and 0.938 in the workload with link
errors, against 0.995. The make ended ``10 passed, 2 failed`` at 19:10.

Changes after this run
----------------------

- A clock-pin slew ECO stage (``flow/lib/clock_slew.tcl``) between the threshold ECO and the
  hold ECO: a clock net with a register clock pin over 58 ps at SS gets a copy of its driver for
  the k-means group of its loads far from the driver. On this run's ``eco.odb`` it splits the
  two leaves above (8 of 18 loads each onto the copy). Its last session stops on a net without
  a wire, which extraction leaves out of the SPEF file so that ``check_opens.py`` does not see
  it; on a copy of the split database before routing it stopped on 18 such nets.
- A second pass of the hold ECO, both modes, on the first pass's routed wires (it changed
  nothing in run release-r2), and a hold-fix stage that puts a delay cell ahead of each endpoint
  still under the hold margin in either mode (``flow/lib/hold_fix.tcl``).
- The project's checks run beside the sign-off command in ``make signoff``.
