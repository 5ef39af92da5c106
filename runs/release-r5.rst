Run release-r5: release 2.0 with the V4-1 mend, from synthesis (in progress)
============================================================================

Run release-r5 runs ``make views THREADS=8 ROUTE_THREADS=12`` in a clone of commit dcedd2e (the
tracker mend of design review V4-1) with an empty build folder, from 07:12. The route stage
runs on 12 threads rather than release-r3's 14, so that the bench and sign-off function checks
of run function-r3 could run beside it; the layout therefore differs from release-r3's at every
stage after the first detailed route in any case. The bench changes of commit 6d3a8ae do not
enter any stage's stamp.

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-r3 (RTL of d09b819)
     - release-r5 (RTL of dcedd2e)
   * - synthesized cells
     - 49,999
     - 50,354
   * - global place setup WNS / TNS at SS
     - -260.9 / -4,847.5 ps
     - -283.2 / -912.6 ps
   * - placed cells, setup WNS at SS
     - 55,702, +0.3 ps
     - 55,911, -17.1 ps (``u_tracker.dep[642]`` to ``c1_wdata``)
   * - cells after the tree, hold buffers
     - 63,631, 3.57% of cell area
     - 64,145, 3.78% of cell area
   * - setup WNS at SS after the tree's hold repair
     - -4.4 ps
     - -4.6 ps
   * - global route overflow
     - 0
     - 0
   * - global route setup WNS at SS after its hold repair
     - -42.6 ps
     - -57.7 ps (TNS -4,561.5 ps, against -7,753.9)

``signoff run --early`` on the run's global placement passed lock, placement, exceptions,
constrained (19 of 19) and sdc (20 of 20).

The placed worst path is the tracker loop's dependency row into ``c1_wdata``, as in earlier
runs, and does not pass through the new hold logic.

Detailed route
--------------

The first session's make was stopped with that session at 10:43, in the detailed route's
fifteenth iteration. A second make, ``make views THREADS=8 ROUTE_THREADS=12`` in a clone of
commit 3e7ddd6 on the same build folder, started at 14:17. The commits after dcedd2e change
only the bench, documents and comments, and no stage's stamp, so the make began at the route
stage. Its global route repeated the first one's figures (overflow 0, -57.7 ps at SS, 54 hold
cells), and on the same 12 threads its detailed route repeated the first one's violation
counts as far as that one had gone::

    detailed route time: 12472 s
    detailed route violations: 0
    detailed route antenna violations: 0

The violation count of each iteration was 47,820, 14,250, 13,737, 2,669, 1,146, 822, 666, 454,
400, 252, 136, 107, 71, 66, 66, 54, 34, 34, 18, 18, 18, 10, 10, 10, 10, 10, 10, 7, 7 and 0:
thirty iterations, against release-r3's twenty on 14 threads. From the fourteenth iteration on
every violation lay in one spot of about 10 x 9 um near (121 to 127, 85 to 92) um, where the
tracker's clock gates gather: of the 327 cells in it, twenty are ICGx5 clock gates and
seventeen BUFx16f or BUFx24 clock buffers, whose nets are routed at double spacing. The
iterations there ran on one core (up to 21 minutes each), so the detailed route took 3 hours
28 minutes, against 91 minutes in release-r3.

Threshold ECO
-------------

::

    eco func before slow: setup WNS -107.2 ps, TNS -9512.0 ps, hold WNS 16.5 ps, TNS 0.0 ps
    eco func before fast: setup WNS 156.6 ps, TNS 0.0 ps, hold WNS -7.3 ps, TNS -65.3 ps
    eco func: 77 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 16.5 ps, TNS 0.0 ps
    eco shift before fast: setup WNS 4172.8 ps, TNS 0.0 ps, hold WNS -8.0 ps, TNS -79.1 ps
    eco shift: no setup violation, no change

The detailed route left 27 ps more of setup miss than release-r3's (-107.2 against -80.4 ps),
and 77 swaps from LVT to SLVT (twelve of them scan flops) closed it to +5.0 ps, against 141
swaps in release-r3.

Clock-pin slew stage
--------------------

::

    clock slew: worst register clock-pin slew 48.2 ps, 0 nets over 58.0 ps
    clock slew: no change

No leaf was over the stage's 58 ps at SS, so the stage changed nothing and ran no detailed
route (release-r3 split two leaves).

Hold ECO
--------

::

    hold eco func before fast: setup WNS 156.6 ps, hold WNS -7.3 ps, TNS -65.3 ps
    hold eco func: 1 slew buffers
    hold eco func: 80 cells added, 0 resized, 457 nets of them and 106 cells beside them routed again

The functional session's detailed route stopped on DRT-1231 (a pin without an access point)
after 503 s, on the D pins of two scan flops. The session reports the first pin that the
router names, so the first retry took the wires off the nets of that flop alone, and its
route stopped on the second pin after 523 s. The second retry took both, and its route
stopped after 592 s on a third flop, ``u_wbuf.g_row[1].row[8]``, which the earlier routes had
not named. Two of the flops sit in the tracker's rows of flops and clock gates and one in the
write buffer; the D nets of all three are driven by placement buffers, not by a new cell, and
within 2 um of the write-buffer flop in its row and the rows beside it there is no hold
buffer (read from the session's saved database). The third and last retry, with the wires of all
three flops' nets taken off, routed with no violation::

    hold eco func: detailed route 0 violations, 1640 s
    check_opens: 67777 nets, 0 open

The session's log named two pins before the first stop, and the retry took only the first
(``flow/lib/hold_eco.tcl`` reads one pin from the log), so one of the three retries went to a
pin already named. The script is left as it is for this run, since a change to it enters the
hold stage's stamp and would start the stage again.

Second hold pass, hold fix, final stage and views
-------------------------------------------------

The make went on after this record's first version was committed::

    hold eco shift before fast: setup WNS 4172.5 ps, hold WNS -0.2 ps, TNS -0.2 ps
    hold eco shift: 85 cells added, 0 resized, 474 nets of them and 135 cells beside them routed again
    hold eco shift: detailed route 0 violations, 1362 s
    hold eco: second pass, on the routed wires of the first
    hold eco func before slow: setup WNS 4.9 ps, hold WNS 20.9 ps, TNS 0.0 ps
    hold eco func: 0 cells added, 1 resized, 6 nets of them and 1 cells beside them routed again
    hold eco func: detailed route 0 violations, 1168 s
    hold eco shift before fast: setup WNS 4174.0 ps, hold WNS 3.8 ps, TNS 0.0 ps
    hold eco shift: 1 cells added, 0 resized, 9 nets of them and 3 cells beside them routed again
    hold eco shift: detailed route 0 violations, 1122 s
    hold fix func: 0 endpoints under 4 ps
    hold fix shift: 0 endpoints under 4 ps
    final fill: 61160 decap cells, 40429 filler cells
    final slow setup WNS: 5.3 ps, TNS: 0.0 ps, hold WNS: 20.9 ps, TNS: 0.0 ps
    final fast setup WNS: 156.6 ps, TNS: 0.0 ps, hold WNS: 4.0 ps, TNS: 0.0 ps

Every open-net check after the hold sessions found 0 open nets. The views were written at 20:55.
Skew schedule report and cell table on the final database (``make views``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12215    326.6     69.7         362.2         48.1
    fast      12215    228.7     61.0         262.4         45.1

    group               sinks  SS plan  SS mean        SS range  FF plan  FF mean        FF range
    channel_commands      603     -100   -118.2 -124.8 to -113.4      -60    -84.6  -93.6 to -78.9
    srams                   8      -70    -75.7  -87.3 to -63.2      -42    -48.8  -53.1 to -43.6
    intake                 71        0      2.5      0.7 to 8.7        0      3.9      2.1 to 5.7

    MISS insertion delay 362.2 ps at slow exceeds 350 ps
    MISS channel_commands: offset -84.6 ps at fast, planned -60 ps within 20 ps

    standard cells, without fill, decap and tap         64536
    SLVT share of standard cells (%)                     3.40   <= 25  PASS
    hold-buffer share of standard-cell area (%)          4.16    < 10  PASS
    core utilization, cells and macros (%)              57.08

.. image:: layout-release-r5.png

The picture is this run's routed final database (``make gds``, ``scripts/layout_picture.py``).

This layout misses two of the specification's clock targets: the clk_mem insertion delay is
362.2 ps at SS against at most 350 (release-r3: 349.4), and the channel-command group sits
24.6 ps from its planned offset at FF, against at most 20. The latest sinks are the
``msh_vic_data`` output registers: of the 525 clock pins whose arrival (the midpoint of early
and late) is over 350 ps at SS, the largest groups are those registers at the top level, then
``u_wb_intake``, ``u_tracker``, ``u_completion`` and ``u_rsp_queue`` (read from
``arrivals.slow.txt`` of ``make skew-report``). A later mean of the unscheduled sinks also
moves every scheduled group's offset further from its plan, which is the likely reason for the
second miss; that was not checked. One clock path was read after the views, with ``report_checks -format
full_clock_expanded`` on the final database and its SPEF at SS in functional mode: the capture
clock of ``msh_vic_data[60]`` runs from the root buffer through region 22's buffer, its two
repeaters and its hub (39.6, 39.2, 44.3 and 46.8 ps, each BUFx24 driving 15 to 17 fF), a tap,
the ``u_vbuf`` port clock gate (ICGx5, 42.1 ps) and a leaf buffer (24.5 ps). Why that branch is
later than in release-r3 has not been traced, and no other branch was read. The
setup, hold, slew, SLVT and hold-buffer figures are within their limits.

What remains
------------

Closing the two clock misses above, which changes the layout after the tree, and then
``make signoff`` (about 80 minutes in run release-r4), which did not fit in this session. The
build folder holds every stage up to the views with their stamps.
