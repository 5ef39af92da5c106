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
runs, and does not pass through the new hold logic. The threshold ECO after the detailed route
took release-r3 from -80.4 ps to +5.0 ps with 141 cells. Whether it closes the 15 ps more that
this run has at global route is not yet known.

The detailed route, from about 08:16, had cut its violations to 47,820, 14,250, 13,737, 2,669,
1,146, 822, 666, 454, 400, 252, 136, 107, 71 and 66 in its first fourteen iterations at 10:28,
when this record was written (release-r3 reached 0 after nineteen). Nothing after the detailed
route has run: threshold ECO, clock-slew and hold stages, GDS, views and sign-off remain, and
the make is stopped when this session ends. Its build folder keeps each finished stage, whose
content stamps let a later ``make`` go on from there.
