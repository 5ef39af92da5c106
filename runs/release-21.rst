Run release-21: ECO 1 of commit cf50497 on release-20's release 1.2 database, and both sign-offs
================================================================================================

Run release-21 is ``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit cf50497, started at 22:36. Its build folder held a copy of the release 1.2 stages
of run release-20 (``build/lionfish_dcc``), and no ECO stage. Commit cf50497 changes only files
under ``eco/`` against c58bc66, which release-20 ran, so every stamp of release 1.2 matched and
make remade none of its stages; it made every stage of the ECO from release 1.2's final database,
then signed off both releases. The run is therefore not a build from an empty folder: run
release-22 is that, and had not ended when this was written.

The changes of cf50497 follow the causes read in ``runs/release-20.rst``:

- ``eco/eco1.tcl`` gives no new register to a clock leaf whose registers lie more than 200 um
  from its buffer in sum. This leaves out 7 leaves, among them ``clock_tile_42_1_1_net``
  (372.9 um), whose new route had 63.9 ps of clock-pin slew at SS in release-20.
  ``u_tracker.retried[14]`` went to ``clock_tile_34_1_2_net`` instead, the later registers each
  one leaf along, and ``clock_tile_37_net`` took six new registers in place of five.
- ``eco/eco1_slew.tcl`` writes its swaps as a list, which ``flow/lib/eco.tcl`` applies in a session
  without extraction, so the wires of ``hold.odb`` keep the router's order and patches.
- The first ECO route starts with the wires of the cell in ``eco/eco1_blocked.txt`` taken off.

Release 1.2
-----------

``final.def`` has the same MD5 sum as in runs release-12, release-18 and release-20
(4ee921b7...). Its sign-off gave ``SIGNOFF PASS lionfish_dcc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and the project's seven own checks passed (8 of 8).

ECO 1 stages
------------

From the flow's reports (``build/eco1/lionfish_dcc``)::

    eco1 logic: 417 cells
    eco1: 7 leaves left out, over 200 um in sum (clock_tile_42_1_1_net 372.9 um)
    eco1: 55 new registers stitched into the scan chains, now of 806 803 803 803 809 823 805 813 812 802 ... registers, with 2 new lockup latches
    eco1: 15 buffers give the new loads of nets with old loads their own net
    eco1: 17 buffers added by repair_design on those nets
    eco1: farthest new register 23.1 um from its leaf's buffer
    eco1: 624 nets of 451 new cells routed again
    eco1 route: retry 0, wires taken off 4 nets of the cells in eco1.blocked
    eco1: detailed route 0 violations, 5156 s
    eco1: 0 clock feed nets routed again {}
    eco func: 99 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
    hold eco func: 21 cells added, 1 resized, 131 nets of them and 33 cells beside them routed again
    hold eco func: detailed route 0 violations, 1221 s
    hold eco shift: 9 cells added, 0 resized, 64 nets of them and 16 cells beside them routed again
    eco1 after hold: 2 cells swapped to another threshold, no cell moved
    eco1 after hold after slow: setup WNS 6.3 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco1 slew: 3 drivers swapped to SLVT, 0 left as they were; hold WNS 4.4 ps before, 4.4 ps after
    eco func: 3 cells swapped to another threshold, no cell moved     (the slew swaps, applied)
    eco1 refill: 100059 fill cells of the release in place, 564 left out where new cells stand
    final slow setup WNS: 6.3 ps, TNS: 0.0 ps, hold WNS: 22.6 ps, TNS: 0.0 ps
    final fast setup WNS: 153.0 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The first route session routed clean, with no DRT-1231 stop. The GDS writer gave no warning of
joined paths (14 in release-20), and the final DEF has 5,938 wire points with a zero extension
(5,930 in release 1.2, 13,115 in release-20's ECO). The skew report on the final database::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    317.4     47.1         341.0         42.0
    fast      12068    219.9     38.5         239.9         39.6
    PASS every limit met

The new cells are drawn in ``runs/eco1-cells-release-21.png`` (black, enlarged, over the units
of the ECO's final database; ``scripts/unit_picture.py --new-since`` the release's DEF).

Sign-off of ECO 1
-----------------

``signoff run signoff/lionfish_dcc_eco1.toml -j 8 --record`` started at 01:34, after the views, and ended at 02:19. It gave::

    SIGNOFF FAIL lionfish_dcc_eco1 (not signed off): 27 passed; failed: lvs, clocks; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row lionfish_dcc_eco1:lvs: remove the row
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row lionfish_dcc_eco1:clocks: remove the row

Both failures are the rows of ``signoff/pending`` that listed release-20's misses; every item of
those checks passed (lvs: no wire of the database missing from the GDS; clocks: largest clock-pin
slew 55.1 ps at TT, at ``u_ring.u_node.scrub_set[8]/CLK``, 0 of 12,916 pins over 60 ps). routing,
drc and goals, which release-20 failed, passed. The rows are now removed, and the two checks were
run again on this build with the new ``signoff/pending`` (``signoff run ... --only lvs,clocks``,
section below). The figures written to ``runs/signoff.csv``: setup slack +6.3 ps, hold slack
+4.4 ps, cell area 9,948.8 um2, 84.0 mW, 983,868 um of wire.

Frozen figures: 481 cells added, 0 removed, 0 moved, 101 resized (threshold swaps and one sizing
in place), 4,715 nets routed again, against goals of 560, 0, 0, 400 and 6,000.

Of the project's checks on the ECO's database, scan-sim, four-state, check-cells, skew-report,
ir-columns, check-views and feed-wires (133 feed nets, 0 routed again, 0 missing) passed.
eco1-stream-rate failed as listed (``eco1_stream_rate``): the hit stream ran at 0.937 lines a
cycle after the retries stopped, and at 0.938 in the workload with link errors, against 0.995.
The make run ended at 02:50 with 15 passed and 2 failed (the ECO's sign-off verdict and
eco1-stream-rate).

=================================  ==============  ==============  ==============
figure                             release 1.2     release-20      release-21
=================================  ==============  ==============  ==============
setup at SS (sign-off)             +4.8 ps         +5.0 ps         +6.3 ps
hold at FF (sign-off)              +4.0 ps         +4.4 ps         +4.4 ps
clock-pin slew, TT (sign-off)      54.5 ps         61.3 ps         55.1 ps
clock-pin slew, SS (skew report)   41.0 ps         63.9 ps         42.0 ps
insertion delay at SS              341.5 ps        341.1 ps        341.0 ps
skew at SS                         45.2 ps         47.0 ps         47.1 ps
nets routed again                  -               42,799          4,715
sign-off                           PASS            FAIL (5)        FAIL (2 stale rows)
=================================  ==============  ==============  ==============

The release 1.2 column gives release-11's sign-off for setup, hold and TT slew, and the release's
own skew report of this run for the SS figures.

lvs and clocks again, with the rows removed
-------------------------------------------

With ``signoff/pending`` of this commit (the two rows removed, ``eco1_signoff`` updated) in the
run's clone, ``signoff run signoff/lionfish_dcc_eco1.toml --only lvs,clocks -j 6 --out
/var/cache/lionfish/r21-rerun`` on the same build folder, 02:33 to 03:20, gave::

    PASS  lvs          7 of 7 items passed, 143 s
    PASS  clocks       13 of 13 items passed, 2757 s
    SIGNOFF PARTIAL lionfish_dcc_eco1 (not signed off): 2 passed; not run: lock, design, bench, ...

So every check of the ECO's sign-off has passed on this database, but in two runs: no single
run gave SIGNOFF PASS for release 1.3. That verdict is left to run release-22, a whole ``make
signoff`` from a clean clone of cf50497 with an empty build folder, started at 23:40 (the
stages up to the clock tree first, then held until this run's detailed routes had ended, so
that only one ran at a time). Its release 1.2 ``final.def`` has the same MD5 sum (4ee921b7...).
It was stopped at 04:01 in its first views session, for a landing, and its partial views were
removed; the ECO stages and both sign-offs are still to run, from its build folder.

A whole ECO sign-off of this database with the new ``signoff/pending`` (``signoff run
signoff/lionfish_dcc_eco1.toml -j 8 --out /var/cache/lionfish/r21-full2``, from 03:21) was
stopped at 04:01 for the same landing. It had passed 24 checks with no failure by then (lock,
placement, size, structure, grid, crossings, design, frozen, parasitics, electrical, lvs,
corners, slack, coverage, macros, equiv, bench, power, rtl, routing, ir, gatesim, drc, mutants);
clocks, sdc, constrained, exceptions, goals and record had not reported, and it gave no verdict.
