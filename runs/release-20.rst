Run release-20: make signoff from a clean clone of c58bc66, stopped before the ECO's sign-off
=============================================================================================

Run release-20 is ``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record`` in a fresh
clone of commit c58bc66 with an empty build folder. It is the first whole run of the ECO changes
of commit c514315 (load buffers in ``eco/eco1.tcl``, load splitting in ``eco/eco1_hold.tcl``
and ``eco/eco1_slew.tcl``). It started at 15:56. Every stage ran about a quarter slower than in
run release-18 on this machine, so the run had only just started the ECO's sign-off when it was
stopped for a landing at about 21:50, ten minutes into the ECO's sign-off. Release 1.3 is not signed off by it.

Release 1.2
-----------

The release's ``final.def`` has the same MD5 sum as those of runs release-12 and release-18
(4ee921b7...), and every reported figure is theirs. The release's views were written at 18:55.
Its sign-off gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable; record wrote 22 figures, equal to those in ``runs/signoff.csv``), and
the project's seven own checks passed: 8 of 8. The two surviving mutants are 18 and 104, as in
``runs/mutants-tests.rst``.

ECO 1 stages
------------

The patch was placed exactly as in the trial on release-18's database (``runs/release-18.rst``):
16 buffers give the new loads of nets with old loads their own net, repair_design added 17, and
the farthest new register stands 23.1 um from its leaf's buffer. The first route session
stopped on DRT-1231 at the same pin as in every earlier ECO run, and the retry routed clean::

    eco1: 628 nets of 452 new cells routed again
    eco1: the detailed route stopped after 1126 s; u_wbuf.g_row\[7\].row\[49\]$_DFF_P_/SI has no access point (DRT-1231)
    eco1: detailed route 0 violations, 4096 s
    eco1: 0 clock feed nets routed again {}
    eco func before slow: setup WNS -31.2 ps, TNS -302.2 ps, hold WNS 9.0 ps, TNS 0.0 ps
    eco func: 117 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS -1.1 ps, TNS -1.1 ps, hold WNS 9.0 ps, TNS 0.0 ps
    eco1 hold: 1 setup sizings fit in place, 2 undone
    eco1 hold: load splitting added 3 buffers, setup WNS -0.3 ps before, 5.0 ps after
    hold eco func: 24 cells added, 1 resized, 155 nets of them and 39 cells beside them routed again
    hold eco func: detailed route 0 violations, 1117 s
    hold eco shift: 9 cells added, 0 resized, 64 nets of them and 16 cells beside them routed again
    hold eco shift: detailed route 0 violations, 790 s
    eco1 after hold: 1 cells swapped to another threshold, no cell moved
    eco1 after hold after slow: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco1 slew: 8 load pins within 5% of the 320 ps slew limit, on nets of 3 drivers
    eco1 slew: 3 drivers swapped to SLVT, 0 left as they were; hold WNS 4.4 ps before, 4.4 ps after
    eco1 slew: 0 pins over the limit after the swaps
    eco1 refill: 100057 fill cells of the release in place, 566 left out where new cells stand
    final slow setup WNS: 5.0 ps, TNS: 0.0 ps, hold WNS: 22.6 ps, TNS: 0.0 ps
    final fast setup WNS: 153.0 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The worst path after the first threshold swaps is again the enable of
``u_channel_out.u_read_gate`` (-1.1 ps at SS, -0.5 ps in release-18 after the same swaps). The
new load splitting of ``eco/eco1_hold.tcl`` ran for it and put it at +5.0 ps on the session's
estimated wires, ahead of the route.

The route after the split held that margin: the final database has +5.0 ps of setup at SS and
+4.4 ps of hold at FF, and its flow slew report (``final.electrical.txt``) is empty, against
-0.5 ps and 8 pins over the limit in release-18. These are the flow's own figures on its final
extraction; in release-18 the flow and the sign-off gave the same setup figure.

The skew report on the final database meets every limit (insertion 341.1 ps, skew 47.0 ps at SS),
but its largest clock-pin slew grew from 57.5 ps in release-18 to 63.9 ps at SS::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    317.4     47.0         341.1         63.9
    fast      12068    219.9     38.3         239.9         62.0

The pins are those of ``u_tracker.candidate_select[6, 7, 10, 14, 16, 25]`` on the leaf
``clock_tile_42_1_1_net``, which the ECO routes again because the new register
``u_tracker.retried[14]`` joins it. A timing probe at TT on the final database and its SPEF
(OpenROAD, the kit's TT libraries, not kept in the repository) gives 61.3 ps at
``candidate_select[14]/CLK``, against 54.5 ps on release-18's final database, where sign-off
measured 54.9 ps. The limit at TT is 60 ps. Both databases have the same loads, cell places
and wire capacitance on that net (18.1 and 18.0 fF) and a faster driver edge in release-20
(17.4 against 19.0 ps), so the change lies in the route of the 18 um branch to those registers.
In the DEF files the net's route has 24 wire segments in release-20 (9 on M2, 8 on M3, 5 on M4,
1 on M1 and M6), against about 300 in release-18 and 179 in release 1.2, whose own route of this
leaf lies mostly on M2 and M3 as well (these counts compare two DEF encodings; the section on the
second session below corrects them). The ECO's scripts do not set the routing layers that the
release's route sets (``set_routing_layers``, signal M2 to M7, clock M4 to M7); whether that is
the cause was not tested. The clocks check of the ECO's sign-off is expected to
fail on it, and ``signoff/pending`` lists it.

=================================  ==============  ==============  ==============
figure                             release 1.2     release-18      release-20
=================================  ==============  ==============  ==============
setup at SS                        +4.8 ps         -0.5 ps         +5.0 ps (flow)
hold at FF                         +4.0 ps         +3.3 ps         +4.4 ps (flow)
slew pins over 320 ps at SS        0               8               0 (flow)
clock-pin slew, SS (skew report)   41.0 ps         57.5 ps         63.9 ps
clock-pin slew, TT (sign-off)      54.5 ps         54.9 ps         61.3 ps (probe)
insertion delay at SS              341.5 ps        340.8 ps        341.1 ps
sign-off                           PASS            FAIL (3)        stopped (lvs failed)
=================================  ==============  ==============  ==============

The release 1.2 column is release-11's sign-off, as in ``runs/release-18.rst``; its SS clock-pin
slew is the figure of release-20's own release skew report.

Sign-off of ECO 1, partial
--------------------------

The ECO's sign-off (``signoff run signoff/lionfish_dcc_eco1.toml -j 8 --record``) started at
21:40 and was stopped about eight minutes later. By then it had reported these checks (log
``signoff-eco1.log`` of the build folder)::

    PASS  frozen       7 of 7 items passed, 232 s
    FAIL  electrical   13 of 14 items passed, 334 s
            fail pending/*: nothing fails under the pending row lionfish_dcc_eco1:electrical: remove the row
    FAIL  slack        48 of 49 items passed, 340 s
            fail pending/*: nothing fails under the pending row lionfish_dcc_eco1:slack: remove the row
    FAIL  lvs          6 of 7 items passed, 411 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 12.537 um, ...

So the sign-off confirms that setup and slew are met: those two checks failed only on their
rows in ``signoff/pending``, which c58bc66 still had, and which are now removed. lock, placement,
size, structure, grid, design, macros, coverage, parasitics, corners, crossings, equiv and bench passed
as well.
The lvs check found 13 wires of the final database missing from its GDS, all on M2, which
release-18's ECO and every release 1.2 run passed; the cause was not read, and
``signoff/pending`` lists it. The clocks check had not reported when the run was stopped.

Sign-off of ECO 1, finished in a second session
-----------------------------------------------

The rest of the ECO's sign-off ran in a later session on the same build folder, without any
stage made again: ``make signoff-eco1 SIGNOFF_ARGS=--record`` in the clone, moved to commit
d0d92f4 (which changes only ``runs/``, the README and ``signoff/pending`` against c58bc66). It
started at 22:17 and ended at 23:48. Its verdict::

    SIGNOFF FAIL lionfish_dcc_eco1 (not signed off): 24 passed; failed: routing, drc, goals; open: lvs, clocks; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  routing      4 of 20 items passed
            fail rules/Min_Area/M2: 17973 ...
            fail rules/Corner_Spacing/M3: 7330 ...   (and M2 1273, M4 3572, M5 370, M6 16, M7 1)
    FAIL  drc          2 of 9 items passed
            fail rule/V1.M2.EN.2: 16107 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 2647 ...   rule/M2.S.6: 575 ...   rule/M4.S.2: 4   rule/M2.S.2: 1
    FAIL  goals        7 of 8 items passed
            fail nets_rerouted: 42799 (at most 6000)
    OPEN  lvs          6 of 7 items passed
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS ... [open]
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 61.343 ps (at most 60), u_tracker.candidate_select[14]$_DFF_P_/CLK; 7 of 12916 pins over [open]
            fail slew/shift/TT: 61.343 ps (at most 60), the same pin [open]

bench, coverage, mutants, gatesim, equiv, frozen, slack, electrical, power, ir, sdc,
constrained and exceptions passed. Of the project's checks, scan-sim, four-state, check-cells,
skew-report, ir-columns and check-views passed; feed-wires failed (the feed nets of regions 6 to
9 differ from the release's), and eco1-stream-rate failed as listed (0.937 lines a cycle after
the retries, 0.938 in the workload with link errors). 6 passed, 3 failed.

**Cause of lvs, routing, drc, goals and feed-wires.** ``eco/eco1_slew.tcl``, new in c514315,
extracted the database and then wrote ``hold.odb`` in the same session. Extraction puts every
wire of the database in a new order and drops the router's patches, which ``flow/lib/finish.tcl``
and ``flow/lib/eco.tcl`` avoid by writing before they extract. Run release-18 had no such step and
passed all five. Read on the databases: release-20's ECO ``final.def`` has 13,115 wire points
with a zero extension, against 5,930 in release 1.2's and 5,932 in release-18's ECO; release-18's
ECO database, extracted and written again in one session as a probe, has 13,123. The GDS writer
of run release-20's ECO warned 14 times that it joined M2 paths with short edges, and wrote
none such for the release or release-18. The missing M2 patches explain the Min_Area and via
enclosure counts; the new order of every wire explains nets_rerouted (42,799 nets compared as
changed) and the feed wires found to differ. Commit cf50497 writes the swaps as a list and
applies them in a session of its own without extraction.

**The leaf's route.** The segment counts given above compared two DEF encodings: the ECO's final
database was written in the extractor's order. Expanded to wire segments, the leaf
``clock_tile_42_1_1_net`` has nearly the same length on each layer in release-18 and release-20
(M2 12.4 and 10.5 um, M3 31.7 and 32.9, M4 22.6 and 22.5, M5 11.7 and 11.8, M6 2.1 and 4.4, M7 9.7
and 9.9), and release 1.2's route of it lies on M2 (30.5 um), M3 (47.6) and M4 (5.0). The
resistance from the leaf's buffer to ``candidate_select[14]/CLK`` in the final SPEF is 1.2 kohm
in release 1.2, 1.8 in release-18 and 2.1 in release-20, over 23, about 45 and 51 resistors. The
probe gave 54.5 ps again on release-18's database after it was extracted and written again, so
the wire order is not the cause of the slew; the leaf's new route is. Its 23 registers lie 372.9
um from its buffer in sum (16.2 um on average); the 13 other leaves that took new registers have
at most 148.3 um, and no clock pin outside that leaf came over 41.1 ps at SS. Commit cf50497 gives
no new register to a leaf over 200 um in sum.

Not run
-------

In the first session, the rest of the ECO's sign-off and the project's checks on the ECO's
database did not finish, because the run was stopped first; the section above gives them from
the second session. The build folder keeps every stage that ended. The ECO's post-hold steps change ``hold.odb`` in place, so a restart of
``eco1-views`` after them would apply the swaps a second time. To finish this run, restart only
the stages after the refill and the ECO's sign-off (``make BUILD=build/eco1/lionfish_dcc -o
build/eco1/lionfish_dcc/route.odb -o build/eco1/lionfish_dcc/hold.odb views``, then ``make
signoff-eco1``).
