Run release-r2: release 2.0 from an empty build folder, stopped before sign-off
==============================================================================

Run release-r2 started ``make cts THREADS=8`` at 15:32 in a fresh clone of commit cf918f8
with an empty build folder, waited for run trial-r3's hold ECO routes to end (one detailed
route at a time), and went on with ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_ARGS=--record``. Twice its make was stopped as a later stage began, the clone was
brought to the head of the time, and ``make signoff`` ran again with the same arguments; the
content stamps took every finished stage as made:

- at 18:32, as the hold ECO began: commits e065897 and 829ab2c add the clock-pin slew stage, the
  hold ECO's second pass and the checks beside the sign-off command;
- at 20:38, as the final stage began: commit f84dfb0 adds the hold-fix stage. This stop
  missed at first, because the process id in the waiting script's file was that of ``setsid``
  and not of the group: the earlier make went on through the final stage, the GDS and into
  the views beside the new make for three minutes, until its group was stopped at 20:42. Its
  final database was written from ``hold.odb`` by the finish script as it stood before the
  pull; the new make's final stage, whose stamp reads ``hold_fix.odb``, replaces it.

No input of the stages up to the threshold ECO changed in those commits.

Stages up to the threshold ECO
------------------------------

Every figure equals run trial-r2's (``runs/trial-r2.rst``): 49,999 cells from synthesis,
place setup +0.3 ps, 63,631 cells after the tree, global route overflow 0 and -42.6 ps at SS,
the same violation counts in each detailed route iteration down to 1 violation after 40
iterations (6,497 s here, 6,135 s in trial-r2), and the threshold ECO's 141 swaps to +5.1 ps of
setup at SS. So the flow repeats exactly at these thread counts, and trial-r3's sign-off of the
hold ECO's output stands for this run's up to that stage.

Clock-pin slew stage
--------------------

::

    clock slew: worst register clock-pin slew 83.4 ps, 2 nets over 58.0 ps
    clock slew: clock_gate162_1_1_net (BUFx16f_ASAP7_75t_SL, 18 loads, 83.4 ps) gets clock_slew_copy_1 for 8 loads at (136.34, 37.94) um
    clock slew: clock_gate372_1_1_net (BUFx16f_ASAP7_75t_SL, 18 loads, 70.6 ps) gets clock_slew_copy_2 for 8 loads at (121.30, 37.56) um
    clock slew: 2 copies, 18 nets of them and 2 cells beside them routed again
    clock slew: detailed route 0 violations, 2780 s
    clock slew after: worst register clock-pin slew 55.3 ps, 0 nets over 58.0 ps
    check_opens: 67460 nets, 0 open

The detailed route took 2,780 s: it began at 482 violations, where the hold ECO's routes began
at a few dozen, since the parent clock net of each copy and the two split leaves were routed
again whole, and it reached 0 in its ninth iteration. Read with the TT Liberty on the stage's
extraction, the pins that were at 80.7 ps (``u_tracker.g_entry[16].tag_q[8]``) are at 11.5 ps,
the farthest pin left on that leaf's own driver at 31.4 ps, and entry 29's worst at 40.3 ps.
The 55.3 ps left at SS are on ``clock_gate46_1_1_net`` (``msh_rsp_data``), which the stage did
not change.

Hold ECO
--------

::

    hold eco func before fast: setup WNS 155.5 ps, hold WNS -13.2 ps, TNS -13.2 ps
    hold eco func: 6 cells added, 0 resized, 36 nets of them and 7 cells beside them routed again
    hold eco func: detailed route 0 violations, 1455 s
    hold eco shift before fast: setup WNS 4217.0 ps, hold WNS -4.3 ps, TNS -7.8 ps
    hold eco shift: 4 cells added, 0 resized, 20 nets of them and 7 cells beside them routed again
    hold eco shift: detailed route 0 violations, 980 s
    hold eco: second pass, on the routed wires of the first
    hold eco func before slow: setup WNS 5.0 ps, hold WNS 17.8 ps, TNS 0.0 ps
    hold eco func before fast: setup WNS 156.6 ps, hold WNS 4.1 ps, TNS 0.0 ps
    hold eco func: no hold miss, no change
    hold eco shift before fast: setup WNS 4216.8 ps, hold WNS -3.7 ps, TNS -3.7 ps
    hold eco shift: 0 cells added, 0 resized, 0 nets of them and 0 cells beside them routed again
    hold eco shift: detailed route 0 violations, 658 s

The split leaves' registers are clocked earlier than before, and the first functional session
found -13.2 ps at FF, which it repaired. The second pass shows the cause of trial-r3's shift
miss: on the routed wires ``repair_timing -hold`` listed ``u_ring.u_node.header_address[0]/D``
at -3.7 ps as its worst endpoint, inserted no cell and reported +4.1 ps over the others. It
drops that endpoint; it did not leave it because of the routing. The second pass costs about
20 minutes when nothing changes (a detailed route with nothing to route took 658 s), and it
mended nothing here. The hold-fix stage, which puts an HB4xp67 ahead of each endpoint still
under the margin, was added for this miss.

Hold-fix stage
--------------

::

    hold fix func: 0 endpoints under 4 ps
    hold fix shift: u_ring.u_node.header_address\[0\]$_DFF_P_/D at -3.6 ps
    hold fix shift: u_ring.u_node.mirror_ue_set\[14\]$_DFF_P_/D at 1.5 ps
    hold fix: hold_fix_122046 (HB4xp67_ASAP7_75t_L) ahead of u_ring.u_node.header_address[0]$_DFF_P_/D
    hold fix: hold_fix_222047 (HB4xp67_ASAP7_75t_L) ahead of u_ring.u_node.mirror_ue_set[14]$_DFF_P_/D
    hold fix func: u_ring.u_node.header_address[0]$_DFF_P_/D was -3.6 ps of hold, setup slack now 4715.0 ps
    hold fix func: u_ring.u_node.mirror_ue_set[14]$_DFF_P_/D was 1.5 ps of hold, setup slack now 996.1 ps
    hold fix: 2 delay cells, 13 nets of them and 2 cells beside them routed again
    hold fix: detailed route 0 violations, 1034 s
    final fill: 61491 decap cells, 40160 filler cells
    final slow setup WNS: 5.0 ps, TNS: 0.0 ps, hold WNS: 17.7 ps, TNS: 0.0 ps
    final fast setup WNS: 156.6 ps, TNS: 0.0 ps, hold WNS: 4.1 ps, TNS: 0.0 ps

The final stage's report times functional mode only; no step after the hold-fix stage timed
shift mode, so the hold of the two mended endpoints after their route rests on the plan's
figures and the delay cell's 28.7 ps at FF (HB4xp67 in trial-r3's sign-off report), not on a
timing of the routed result.

Skew schedule report and cell table on the final database (``make views``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12208    323.3     51.8         349.2         55.3
    fast      12208    221.8     42.6         247.6         52.5

    group               sinks  SS plan  SS mean        SS range  FF plan  FF mean        FF range
    channel_commands      603     -100   -107.0 -112.3 to -104.2      -60    -74.0  -79.5 to -70.6
    srams                   8      -70    -60.6  -61.4 to -58.8      -42    -32.0  -32.8 to -30.3
    intake                 71        0     -3.9   -13.9 to -2.6        0     -0.6     -8.6 to 0.8

    PASS every limit met
    standard cells, without fill, decap and tap         64145
    SLVT share of standard cells (%)                     3.43   <= 25  PASS
    hold-buffer share of standard-cell area (%)          4.07    < 10  PASS

The clock slew at SS is down from trial-r3's 83.3 ps to 55.3 ps. The insertion delay is 349.2
ps, 0.8 ps under the limit, as in trial-r3.

.. image:: layout-release-r2.png

The picture is the routed final database (``make gds``).

Stop
----

The views were written at 21:13, and ``make signoff`` started the sign-off command with the
project's checks beside it; check-floorplan (7 of 7) and sram-checks (16 checks) passed. The run
was stopped at 21:14 in scan-sim, so that the work could land. Not run on this layout: the
sign-off command and the other project checks. Its build folder holds every stage up to the
views; with the content stamps, ``make signoff`` in a clone of the head on that folder goes on
from the sign-off command.
