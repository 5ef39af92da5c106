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

What remains
------------

The hold ECO's shift session and second pass, the hold-fix and final stages, GDS, views and
``make signoff``; the shift session had started at 19:15 when this record was written. The route, threshold ECO and clock-slew stages are in the build folder
with their stamps. Run release-r3 took 2 hours 25 minutes from the end of its route to the
views and 80 minutes more for sign-off (run release-r4), which did not fit in this session.
