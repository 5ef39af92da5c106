Runs release-15 and release-16: ECO 1 with the clock feeds held
=================================================================

Runs release-13 and release-14 (``runs/release-13.rst``) left ECO 1 short of sign-off: the
patch's detailed routes moved three to five of the 133 clock feeds, and the block missed the
insertion delay and setup at SS. These two runs hold the feeds as fixed wires in every detailed
route of the ECO. Both started from run release-12's final database (release 1.2), copied into
the run's own build folder, in a clone of the commit named below, with ``make signoff-eco1
THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` (release-15) and ``make eco1-views
THREADS=4 ROUTE_THREADS=10`` followed by ``make signoff-eco1`` (release-16).

Holding the feeds
-----------------

The router rips up any net that it finds in a violation, a FIXED wire or a dont_touch net
included. ``eco/feeds.tcl`` therefore turns each feed into a special net for the length of a
detailed route: its routed shapes are copied into special wires, its own wire is detached and
kept, and its route guides are cleared. The router treats special wires as fixed, routes the
other nets around them, and afterwards the feed gets its own wire back. With guides left on a
special net the router stopped on DRT-0053, and with none it routed. A trial on run release-14's
patched database, before release-15, routed with 0 violations and left every feed's wire
exactly as it was. The patch's route (``eco/eco1_route.tcl``) and each hold ECO session
(``eco/eco1_hold.tcl``, around the release's ``hold_eco.tcl``) route this way.

Run release-15
--------------

Commit daa3425. The patch routed with 0 violations in 856 s and no feed moved, nor did the two
hold ECO routes (``make feed-wires``: 0 of 133 differ)::

    eco1: 133 clock feed nets held as 2853 fixed shapes for the detailed route
    eco1: detailed route 0 violations, 856 s
    eco1: 0 clock feed nets routed again {}
    eco func after slow: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 15.4 ps, TNS 0.0 ps
    eco1 hold: 1 setup sizings fit in place, 1 undone
    final slow setup WNS: -1.5 ps, TNS: -1.5 ps, hold WNS: 15.7 ps, TNS: 0.0 ps

The hold ECO now keeps a setup sizing only where the larger cell fits in its own place, and it
undid the one that had moved ``_66256_`` in release-14, so no start cell moved. The insertion
delay still missed, at 352.3 ps, and the mean arrival of all 12,068 sinks was still 3.8 ps
later than in release 1.2. The feeds' wires were unchanged, so the cause lay beside them. The
extracted parasitics of the feed of region 9 show it: the net from its repeater to its hub
carried 11.6 fF in release 1.2 and 17.5 fF after the patch's route, all of it coupling to new
nets (3.7 fF to one of them), because the router kept new wires only at the minimum spacing
from a special wire, where release 1.2 had routed beside the feeds at their rule's double
spacing. The hub of region 11 arrived 12.4 ps later for the same reason. The worst sink,
``u_tracker.retried[14]``, also stood 55 um from the buffer of its leaf, with 65.7 ps of clock
slew::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    321.5     52.7         352.3         65.7

Sign-off (``signoff run signoff/lionfish_dcc_eco1.toml -j 8 --record``) gave SIGNOFF FAIL with 26
checks passed, frozen and goals among them (541 cells added, 0 removed, 0 moved, 59 resized,
1,488 nets routed again), clocks, equiv, lvs, bench, gatesim, coverage, mutants, power and ir.
It failed:

- slack: setup at SS -1.5 ps, ``u_rbuf.last_pair`` to ``ch_cmd_wr_data[198]``, whose launch
  clock comes through the hub of region 6;
- routing and drc: a new or rerouted wire too close to a feed at four places, end-of-line and
  corner rules on M4 and a corner rule on M3, which the router had not applied against the
  special wires (drc ``M4.S.2``, 2 markers at 65.63, 89.48 um).

Of the project's checks, scan-sim, four-state, check-cells, ir-columns, check-views and
feed-wires passed, and skew-report (352.3 ps) and eco1-stream-rate (listed) failed.

Run release-16
--------------

Commit 413e8aa makes three changes. The special wires of a held feed are wider than its own by
the feed rule's extra spacing on M4 to M7 (24 nm on M4 and M5, 32 nm on M6 and M7), so that new
wires keep the feeds' double spacing, and by 13 nm on M3, which covers the end-to-end rule. A
new register more than 30 um from its leaf's buffer is pulled to 30 um along the line between
them (28 registers). The patch's route is a session of its own, which names a pin left with no
access point (DRT-1231) and is retried with that cell's nets taken off, as the hold ECO's
sessions are.

Two trials of this change failed before the run. With the margins on M4 to M7 only, the route
stopped at its third iteration on DRT-1231 at ``u_wbuf.g_row[7].row[49]``'s scan input, which
no new cell stands near. With a margin of 13 nm on M2 as well, it stopped there again, and the
retry session routed through all 40 iterations in 3,810 s to 3 violations, each between a
signal wire on M2 and the margin of a feed, against 6,956 at the first iteration. So the M2
margin was dropped, and a violation that the route leaves beside a feed is checked again with
``drt::check_drc`` once the feed's own wire is back.

Run release-16 ran the patch's route at commit 413e8aa and the timing and hold stages at commit
88463a5, whose hold ECO sessions also take the wires off the nets of the cell named in
``eco1.blocked`` ahead of their routes. The first route session stopped on DRT-1231 at the same
pin after 807 s, and the retry, with that cell's four nets taken off, routed with no violation
and moved no feed::

    eco1: 21 buffers added by repair_design on those nets
    eco1: 616 nets of 440 new cells routed again
    eco1: detailed route 0 violations, 3920 s
    eco1: 0 clock feed nets routed again {}
    eco func before slow: setup WNS -33.0 ps, TNS -276.2 ps, hold WNS 9.2 ps, TNS 0.0 ps
    eco func: 74 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps
    hold eco func: 21 cells added, 1 resized, 123 nets of them and 30 cells beside them routed again
    hold eco func: detailed route 0 violations, 1010 s
    hold eco shift: 11 cells added, 0 resized, 87 nets of them and 24 cells beside them routed again
    hold eco shift: detailed route 0 violations, 859 s

With the margins the feeds kept their release 1.2 timing: after the patch's route the mean
arrival of all sinks was 312.6 ps at SS against 312.9 ps in release 1.2 (midpoints of early and
late arrival, estimated parasitics of the timing stage), and no feed node was more than 5.6 ps
later. The skew report before fill, on the hold ECO's output and its extraction, meets every
limit::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    317.5     52.9         346.9         72.0
    fast      12068    220.0     40.1         241.6         64.7
    PASS every limit met

The latest sink is still ``u_tracker.retried[14]``, 30 um from its leaf's buffer after the pull,
with 72.0 ps of clock slew at SS.

Its final report read -4.4 ps of setup at SS, on the same path as release-15's. Sign-off
(``make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record``, with the sources of commit e6567a9,
whose bench adds the snoop order and command hold checks) gave SIGNOFF FAIL with 27 checks
passed. Routing and drc now pass, so the margins keep new wires clear of the feeds' rules, and
frozen and goals pass with 472 cells added, 0 removed, 0 moved, 71 resized and 4,829 nets
routed again (the margins made the route take up the release's wires beside the feeds). It
failed:

- slack: setup at SS -4.4 ps, ``u_rbuf.last_pair`` to ``ch_cmd_wr_data[198]``. The threshold
  swaps had run on the patch's route, where this path had margin, and the hold ECO's routes and
  extraction took it below;
- clocks: 66.7 ps of clock-pin slew at TT on ``u_tracker.retried[14]`` against 60, and four more
  pins of its leaf, which now carries 24 registers with the new one 30 um from its buffer.

Its project checks were stopped after the sign-off run, to leave the machine to run
release-17, so they were not run. The new cells of release-16 are drawn in
``runs/eco1-cells-release-16.png``: the retry flags and their gates along the tracker and the
decoder between the SRAM columns, the ring's counter and snapshot on the west side.

Run release-17
--------------

Commit db34ad8 adds a second pass of threshold swaps on the hold ECO's output, ahead of the
refill. Release-17 took release-16's build folder as it stood after its hold ECO (``hold.odb``
with the release's fill already put back, which the refill then leaves as it is) and ran ``make
-o build/eco1/lionfish_dcc/route.odb eco1-views`` and ``make signoff-eco1 THREADS=12
SIGNOFF_ARGS=--record``::

    eco1 after hold before slow: setup WNS -4.4 ps, TNS -4.4 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco1 after hold: 2 cells swapped to another threshold, no cell moved
    eco1 after hold after slow: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco1 after hold after fast: setup WNS 153.0 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

The clock tree and every wire are release-16's, so release-17 keeps its clock slew miss. Commit
c3bf0b9 pulls a far register to 20 um of its leaf's buffer instead of 30, which has not been run.

Its sign-off gave SIGNOFF FAIL with 28 checks passed and one failed, clocks, on the clock-pin
slew of release-16 (66.7 ps at TT on ``u_tracker.retried[14]``, 5 of 12,916 pins over 60 ps).
Slack passes at every mode and corner (setup +1.3 ps at SS, hold +3.9 ps), as do routing, drc,
lvs, equiv, electrical, frozen, goals, bench, gatesim, coverage and mutants (29 of 30 and 19 of
20). The frozen figures are 472 cells added, 0 removed, 0 moved, 73 resized and 4,829 nets routed
again. Of the project's checks, scan-sim, four-state, check-cells, ir-columns, check-views and
feed-wires (0 of 133 feeds differ) passed, and eco1-stream-rate failed, as listed. (Correction
from run release-18: eco1-stream-rate stopped in its bench build here, on a fault of
``eco/eco.mk`` that doubled the sources' folder, and measured nothing; the same holds for
release-15 above. See ``runs/release-18.rst``.)
skew-report failed without measuring anything: called with the ECO's build folder, it walked
back through the stages and stopped in the patched sources' synthesis. Run by hand on the same
database with its final database held (``make -o build/eco1/lionfish_dcc/final.odb skew-report
BUILD=build/eco1/lionfish_dcc SKEW_DB=... SKEW_SPEF=...``) it passed every limit, at 346.9 ps of
insertion delay, 52.9 ps of skew and every group within its window. The ECO's checks now hold
the final database this way. The same fault may have failed release-15's skew-report as well,
whose insertion delay missed in any case.

=============================  ==============  ===========  ===========  ===========
figure                         release 1.2     release-15   release-16   release-17
=============================  ==============  ===========  ===========  ===========
setup at SS (sign-off)         +4.8 ps         -1.5 ps      -4.4 ps      +1.3 ps
hold at FF (sign-off)          +4.0 ps         +4.2 ps      +3.9 ps      +3.9 ps
insertion delay at SS          341.5 ps        352.3 ps     346.9 ps     346.9 ps
skew at SS                     45.2 ps         52.7 ps      52.9 ps      52.9 ps
clock-pin slew at TT           54.5 ps         under 60     66.7 ps      66.7 ps
feeds routed again             (start)         0            0            0
cells added / moved            (start)         541 / 0      472 / 0      472 / 0
nets routed again              (start)         1,488        4,829        4,829
sign-off                       PASS            FAIL (3)     FAIL (2)     FAIL (1)
=============================  ==============  ===========  ===========  ===========

Not run: the 20 um pull of commit c3bf0b9, and release 1.3 in one ``make signoff`` from a
clean clone.
