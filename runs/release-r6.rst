Run release-r6: release 2.0 with the V4-1 mend and the clock balance stage, from synthesis to SIGNOFF PASS
=========================================================================================================

Run release-r6 runs ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` in a clone
of commit 0022118 with an empty build folder, from 03:35; the make ended at 08:55. Its RTL is release-r5's (commit
dcedd2e); the flow adds the clock balance stage (``make clock-balance``,
``flow/lib/clock_balance.tcl``) between the detailed route and the threshold ECO, and the hold
ECO's retry after DRT-1231 takes every pin that the stopped route names. The stages up to the
detailed route have the same inputs and thread counts as release-r5's, so their figures are
expected to repeat release-r5's; each is compared below as it is reached.

Why release-r5 missed its clock targets
---------------------------------------

Release-r5's routed clk_mem tree reached 362.2 ps of insertion delay at SS (limit 350), and its
channel-command group sat at -84.6 ps at FF against a plan of -60 within 20. The tree of its
final database was read branch by branch at SS and FF (OpenROAD sessions on release-r5's final
database and SPEF, scripts outside the flow), and compared with release-r3's:

- The latest feed is region 22, the farthest from the mux: its hub stands 325 um from it, with
  two repeaters and no delay buffer, and it drives 38 branches and 1,729 sinks (mean arrival
  347.1 ps, latest 362.2 ps at SS). Release-r3's farthest feed, region 19, drove 19 branches
  and 1,227 sinks (mean 334.5 ps, latest 349.4 ps).
- Stage delays on the latest path, release-r5 against release-r3, in ps at SS:

  .. list-table::
     :header-rows: 1

     * - stage
       - release-r5
       - release-r3
     * - feed buffer
       - 44.3
       - 33.7
     * - repeaters
       - 41.8 / 47.3
       - 40.0 / 47.3
     * - hub
       - 50.1
       - 47.7
     * - clock gate
       - 47.1
       - 34.1
     * - mux output
       - 36.1
       - 43.1

- Release-r5's tree has 746 branches on 22 regional feeds, against release-r3's 692 on 19. At
  the clock tree stage, 191 of release-r5's 746 branches ended more than 10 ps from their
  target (the worst 38.4 ps), against 59 of 692 (31.1 ps) in release-r3. The tree stage only
  pads early branches, so a late branch stays late. Region 3, with four delay buffers, reached
  351.9 ps as well.
- The unscheduled sinks' mean sets where each scheduled group's offset falls, since the groups
  on the mux keep their own arrivals. A later mean therefore moved the channel-command group
  away from its plan.

A delay on the channel-command feed in place of earlier unscheduled feeds would have taken 238
of its outputs to -12.6 ps of setup (an estimate from release-r5's routed paths, not a run).

The clock balance stage
-----------------------

``make clock-balance`` reads the routed database, extracts it, measures each feed's arrivals
at SS and FF with the routed parasitics, and plans new delay chains on the feeds:

1. A late unscheduled feed loses delay buffers; a feed with none left moves onto the mux.
2. The groups on the mux (channel commands, SRAMs) keep their arrivals; the unscheduled feeds
   then lose up to n buffers each, n chosen to bring those groups nearest their plan.
3. The intake group, on the root buffer, adjusts its own chain.

The stage's settings are in the script: a target of 345 ps of insertion at SS, at most 4
buffers taken from a group, and a skew limit of 70 ps. It then routes the changed nets in
detail, retrying up to three times when the router stops on DRT-1231, and a check session
extracts the result, reports the insertion, skew and group offsets at both corners, and
``scripts/check_opens.py`` looks for open nets. The threshold ECO and every later stage read its
database.

First try, on release-r5's routed database
------------------------------------------

The stage first ran on a copy of release-r5's build folder, from its routed database (that
build folder was lost with the machine's cache afterwards). It measured one delay buffer at
21.0 ps at SS and 14.1 ps at FF, and the root buffer's stage at 34.7 and 20.3 ps. It took one
delay buffer off each of 19 feeds, the intake group's among them, and moved region 22 onto the
mux. Its detailed route stopped twice on DRT-1231, at the same three flops' pins as release-r5's
hold ECO (``u_tracker.g_entry[17].victim_tag_q[3]``, ``u_tracker.g_entry[2].rsp_status_q[1]``
and ``u_wbuf.g_row[1].row[8]``), none of them on a net that the stage changed; the third session
routed with no violation in 1,019 s. The check session read, against release-r5's routed tree:

.. list-table::
   :header-rows: 1

   * - figure
     - release-r5, routed
     - after the stage
   * - insertion delay at SS
     - 361.6 ps
     - 340.2 ps (planned 334.8)
   * - skew at SS / FF
     -
     - 67.5 / 48.1 ps
   * - channel commands at SS / FF (plan -100 / -60)
     - -117.9 / -84.3 ps
     - -95.2 / -67.7 ps
   * - SRAMs at SS / FF (plan -70 / -42)
     - -75.3 / -48.5 ps
     - -51.8 / -31.1 ps
   * - intake at SS / FF (plan 0 / 0)
     - -0.7 / 1.2 ps
     - 2.5 / 4.3 ps
   * - unscheduled mean at SS / FF
     -
     - 309.0 / 214.7 ps
   * - open nets
     -
     - 0

The insertion came 5.4 ps over the plan, from the mux's larger load once region 22 hangs on
it. The SRAM group moved to 18.2 ps from its plan at SS, inside the 20 ps window with little
room. The threshold ECO then took setup at SS from -110.3 to +5.0 ps with 82 swaps, and hold
before the hold ECO was -16.1 ps at SS and -22.8 ps at FF (TNS -874.6 ps) in functional mode.
The clock-pin slew stage found 48.2 ps and changed nothing. That make stopped with the session
during the functional hold ECO.

Stages reached in this run
--------------------------

Every stage up to the detailed route repeated release-r5's figures (``build/lionfish_dcc/*.report.txt``)::

    synth: 50354 cells, chip area 19457.762740
    floorplan utilization, cells and macros: 52.52 %
    global_place setup WNS: -283.2 ps, TNS: -912.6 ps
    place cells: 55911, setup WNS: -17.1 ps
    cts cells: 64145, hold buffers: 3718, 379.5 um2, 3.78 % of cell area, run time: 591 s
    global route overflow: 0
    global route after hold repair slow setup WNS: -57.7 ps, TNS: -4561.5 ps, hold WNS: 18.2 ps
    detailed route time: 6251 s
    detailed route violations: 0

The detailed route's violation counts repeated release-r5's iteration by iteration, to 0 after
the thirtieth. It took 6,251 s on the same 12 threads, against
12,472 s in release-r5, whose machine also ran the bench and sign-off function checks beside
it.

The clock balance stage repeated its first try on release-r5's database figure for figure: the
same 20 changes, the same DRT-1231 stops at the same three pins, and the same check session
(insertion 340.2 ps and skew 67.5 ps at SS, offsets -95.2/-67.7, -51.8/-31.1 and 2.5/4.3 ps,
0 open nets). The third route session took 542 s::

    clock balance: 0 delay buffers added, 21 nets routed again
    clock balance: retry 2, wires taken off 12 more nets of the cells of {... three flops ...}
    clock balance: detailed route 0 violations, 542 s

Threshold ECO and clock-pin slew stage::

    eco func before slow: setup WNS -110.3 ps, TNS -8059.0 ps, hold WNS -16.1 ps, TNS -59.3 ps
    eco func before fast: setup WNS 153.3 ps, TNS 0.0 ps, hold WNS -22.8 ps, TNS -874.6 ps
    eco func: 82 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS -16.1 ps, TNS -59.3 ps
    eco shift: no setup violation, no change
    clock slew after: worst register clock-pin slew 48.2 ps, 0 nets over 58.0 ps

Hold before the hold ECO is -22.8 ps at FF (TNS -874.6 ps), against -7.3 ps (TNS -65.3) in
release-r5, and -16.1 ps at SS, where release-r5 had none. The likely cause is that the stage
moves feeds by different amounts (region 22 by 34.7 ps at SS, the others by 21.0 or none), so
paths between feeds gain skew in either direction; the paths were not read. The hold ECO repairs
both corners.

Hold ECO, hold fix and final stage
----------------------------------

No route of the hold ECO stopped on DRT-1231 in this run::

    hold eco func: 1 slew buffers
    hold eco func: 269 cells added, 0 resized, 1351 nets of them and 358 cells beside them routed again
    hold eco func: detailed route 0 violations, 843 s
    hold eco shift before fast: setup WNS 4184.8 ps, hold WNS -8.3 ps, TNS -111.2 ps
    hold eco shift: 49 cells added, 0 resized, 285 nets of them and 77 cells beside them routed again
    hold eco shift: detailed route 0 violations, 510 s
    hold eco: second pass, on the routed wires of the first
    hold eco func before slow: setup WNS 4.3 ps, hold WNS 21.1 ps, TNS 0.0 ps
    hold eco func before fast: setup WNS 155.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
    hold eco func: 0 cells added, 2 resized, 14 nets of them and 3 cells beside them routed again
    hold eco func: detailed route 0 violations, 480 s
    hold eco shift before fast: setup WNS 4184.8 ps, hold WNS 3.5 ps, TNS 0.0 ps
    hold eco shift: 4 cells added, 0 resized, 21 nets of them and 6 cells beside them routed again
    hold eco shift: detailed route 0 violations, 451 s
    hold fix shift: u_ring.u_node.header_address\[0\]$_DFF_P_/D at 3.5 ps
    hold fix: 1 delay cells, 5 nets of them and 1 cells beside them routed again
    hold fix: detailed route 0 violations, 489 s
    final fill: 61180 decap cells, 40559 filler cells
    final slow setup WNS: 5.1 ps, TNS: 0.0 ps, hold WNS: 21.1 ps, TNS: 0.0 ps
    final fast setup WNS: 155.0 ps, TNS: 0.0 ps, hold WNS: 4.0 ps, TNS: 0.0 ps

Every open-net check after the hold sessions found 0 open nets. The hold ECO added 322 cells,
against release-r5's 166, for the larger hold miss that the clock balance left.

Views, skew schedule report and cell table
------------------------------------------

The views were written at 07:44. ``make views`` on the final database::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12215    309.9     62.8         340.7         48.3
    fast      12215    215.5     49.0         238.7         45.1

    group               sinks  SS plan  SS mean        SS range  FF plan  FF mean        FF range
    channel_commands      603     -100    -96.0 -102.6 to -91.3      -60    -68.5  -77.5 to -62.8
    srams                   8      -70    -52.8  -64.5 to -40.2      -42    -31.9  -36.3 to -26.7
    intake                 71        0      2.2      0.4 to 8.3        0      3.9      2.1 to 5.8

    PASS every limit met

    standard cells, without fill, decap and tap         64674
    SLVT share of standard cells (%)                     3.37   <= 25  PASS
    hold-buffer share of standard-cell area (%)          4.32    < 10  PASS
    core utilization, cells and macros (%)              57.10

The insertion delay is 340.7 ps at SS, 9.3 ps under the limit (release-r5: 362.2 ps). The SRAM
group sits 17.2 ps from its plan at SS, the nearest of the groups to the 20 ps window.

Sign-off
--------

``signoff run signoff/lionfish_dcc.toml -j 8 --record`` ran from 07:44 to 08:21, beside the
project's checks (``build/signoff.log``)::

    SIGNOFF PASS lionfish_dcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.1 ps at SS and hold +4.0 ps at FF in both modes (+21.1 ps at SS), clock-pin
slew 45.4 ps at TT, IR drop 1.40% on VDD and 1.81% on VSS, routing with no violation, DRC on 85
of the die's 425 windows, mutants 29 of 30 and 19 of 20 (survivors 18 and 106, the two
mutants that run mutants-tests lists as 18 and 104), 31 figures written to ``runs/signoff.csv``. The project's checks: 11 passed and 1
failed, ``make stream-rate``, which measures the listed ``stream_rate`` miss (line rate 0.938 in
the workload with link errors, against 0.995). ``make bench-deep`` (48 entries) passed.

.. image:: layout-release-r6.png

The picture is this run's routed final database (``make gds``, ``scripts/layout_picture.py``).

This is the first single ``make signoff`` from an empty build folder to give SIGNOFF PASS. It
took 5 hours 20 minutes on this machine at THREADS=8 and ROUTE_THREADS=12.
