Run release-18: release 1.2 and ECO 1 (release 1.3) in one make signoff from a clean clone
==========================================================================================

Run release-18 built both releases from a fresh clone of commit e10aa6f with an empty build
folder, by ``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record``. It started at
09:38 and ended at 15:02, 5 hours 24 minutes. Since this commit ``make signoff`` starts the release's sign-off and
checks as soon as the release's views exist, beside the ECO's stages, and sums both levels'
counts at the end.

Release 1.2
-----------

Every stage's figures equal run release-12's (the make output differs only in run times: the
detailed route took 4,080 s, and the two hold ECO routes 619 s and 593 s). The release's views
were written at 12:04, 2 hours 26 minutes after the start. Its sign-off gave SIGNOFF PASS with 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record not applicable (record
wrote its figures, equal to release-12's, to ``runs/signoff.csv``); the project's seven own
checks passed (``excerpts/release-18-signoff.txt``). So release 1.2 is rebuilt exactly and signed
off again.

ECO 1 stages
------------

Commit e10aa6f pulls a new register that stands far from its leaf's buffer to 20 um of it, and
checks after legalization how far each new register stands from its leaf's buffer, stopping over
30 um. At runs release-16 and release-17's 30 um pull, legalization had found no free sites at
the target of ``u_tracker.retried[14]`` and put it 49 um from its buffer, the cause of its 66.7 ps
of clock slew. On release 1.2's database the 20 um pull leaves it 6.5 um away, and the farthest
new register 23.1 um away; the check stopped a copy of the script with the 30 um pull on
retried[14] at 49.0 um (FLW-925) and passes this one::

    eco1: 417 cells added, 55 of them registers, 69 register D pins moved
    eco1: 19 buffers added by repair_design on those nets
    eco1: farthest new register 23.1 um from its leaf's buffer
    eco1: 614 nets of 438 new cells routed again
    eco1: the detailed route stopped after 913 s; u_wbuf.g_row\[7\].row\[49\]$_DFF_P_/SI has no access point (DRT-1231)
    eco1: detailed route 0 violations, 3552 s
    eco1: 0 clock feed nets routed again {}
    eco func before slow: setup WNS -22.7 ps, TNS -160.5 ps, hold WNS 9.9 ps, TNS 0.0 ps
    eco func: 97 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
    eco1 hold: 1 setup sizings fit in place, 1 undone
    hold eco func: 20 cells added, 1 resized, 135 nets of them and 32 cells beside them routed again
    hold eco func: detailed route 0 violations, 981 s
    hold eco shift: 10 cells added, 0 resized, 81 nets of them and 22 cells beside them routed again
    hold eco shift: detailed route 0 violations, 811 s
    eco1 after hold: 1 cells swapped to another threshold, no cell moved
    eco1 after hold after slow: setup WNS -0.5 ps, TNS -0.5 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco1 refill: 100075 fill cells of the release in place, 548 left out where new cells stand
    final slow setup WNS: -0.5 ps, TNS: -0.5 ps, hold WNS: 22.6 ps, TNS: 0.0 ps
    final fast setup WNS: 153.0 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The patch's first route session stopped on DRT-1231 at the same pin as in every earlier ECO run,
and the retry routed with no violation; no feed moved. The skew report before fill, on the hold
ECO's output and its extraction, meets every limit, with less insertion delay than release 1.2
(341.5 ps) and the clock slew at SS down from 72.0 ps in release-16::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    317.3     46.8         340.8         57.5
    fast      12068    219.9     38.0         239.5         54.8
    channel_commands  SS -101.2 (plan -100), srams -70.5 (-70), intake +4.4 (0)
    PASS every limit met

The patch is 417 cells of the ECO's own logic (55 registers among them), 2 lockup latches and
19 buffers of the patch's repair, and the hold ECO added 30 cells: 468 in all, against the goal
of 560 that the patch's estimate set.

Sign-off of ECO 1
-----------------

``signoff run signoff/lionfish_dcc_eco1.toml -j 8 --record`` gave SIGNOFF FAIL with 26 checks
passed and slack, electrical and clocks failed (``excerpts/release-18-eco1-signoff.txt``):

- slack: setup at SS -0.5 ps (-0.000524 ns), ``u_tracker.scrub_turn`` to the enable of
  ``u_channel_out.u_read_gate.u_cell``, 1 of 42,190 endpoints; every other mode and corner
  passes, hold at FF +4.4 ps (func) and +3.3 ps (shift);
- electrical: 8 load pins over the 320 ps slew limit at SS, in both modes, up to 343.2 ps on
  ``eco1__459_/A1``; none at TT or FF;
- clocks: every item passed, the clock-pin slew at TT at 54.9 ps (60 allowed, 0 of 12,916 pins
  over; 66.7 ps in release-17), but the row ``lionfish_dcc_eco1:clocks`` of ``signoff/pending``
  had nothing left to hold, and the command fails a stale row. It is removed.

Frozen and goals pass: 468 cells added (560 allowed), 0 removed, 0 moved, 96 resized, 4,812 nets
routed again, and the clock tree changed only by the 57 listed new sinks. Routing, drc, lvs,
equiv, bench, coverage, gatesim and mutants (29 of 30 and 19 of 20) pass.

Of the project's checks on the ECO's database, scan-sim, four-state, check-cells, skew-report
(340.8 ps, every limit met), ir-columns, check-views and feed-wires (133 feeds, 0 routed again)
passed. eco1-stream-rate failed without measuring anything: the ECO's checks run with
``RTL_FILES`` set to the patched copies, and ``eco/eco.mk`` added the copies' folder to those
names a second time, so the bench build found no sources. The same fault stopped it in runs
release-15 and release-17, whose records said that it failed as listed; it had measured
nothing there. ``eco/eco.mk`` now keeps a name that has the prefix already. Run by hand with the
fix on this run's build folder, with the same variables as the sign-off, it ran both runs and
failed on the listed miss, as expected: the stream ran at 0.937 lines a cycle after the retries
stopped, and at 0.938 with link errors in the workload, against 0.995.

The make run ended with 15 passed and 2 failed (the ECO's sign-off and eco1-stream-rate).

The new cells are drawn in ``runs/eco1-cells-release-18.png`` (black, enlarged, over the units
of the ECO's final database).

Causes of the misses and the changes after this run
---------------------------------------------------

- Electrical, 8 pins over the 320 ps slew limit at SS. Four lie on one net: pulled to its leaf,
  ``u_tracker.retried[4]`` drove its scan successor and two new gates 84 and 98 um away
  (``eco1__538_``, ``eco1__459_``) on one net, up to 343.2 ps. The patch's repair leaves a new
  net with an old load (here the successor's SI) as it is, and the hold ECO's slew repair takes
  only the scan hop of such a net. The other four are the AO21 inputs of a release net
  (``place11293``, a BUFx3 driving four loads 130 um away) at 320.1 ps, under the limit in
  release 1.2 (sign-off passed it there) and 0.1 ps over after the ECO's routes.
- Setup, -0.5 ps at SS, from ``u_tracker.scrub_turn`` through ``_59979_`` (an SLVT OAI21x1 with
  11 loads, 171.7 ps) to the enable of ``u_channel_out.u_read_gate``. In release 1.2 this path
  had +9.9 ps (the flow's final parasitics at SS, ``report_checks -through``). Its cells and
  their loads are release 1.2's; its launch clock arrives 3.2 ps later (the clock root's net
  carries more load after the ECO), and the other 7.2 ps are spread along its wires, 2.6 ps of
  them at ``_59979_``. Every cell of the path is SLVT already, so the threshold swaps could not
  mend it, and the hold ECO undid the one of its two sizings that did not fit in place.

Commit c514315 changes three things, none of which has been through a whole ECO run:

- ``eco/eco1.tcl`` gives the new loads of a net that also reaches an old pin or a port a buffer
  of their own beside the driver, so that the patch's repair mends their wire. On release 1.2's
  database this added 16 buffers, repair_design 17, and the worst new-cell input slew at SS,
  estimated at placement, fell from 375.9 ps to 286.2 ps.
- ``eco/eco1_hold.tcl`` splits the loads of the short paths' drivers with added buffers where
  the setup sizings that fit leave setup short. Its func session on release-18's ``eco.odb``
  added 2 buffers, routed with 0 violations in 1,118 s, and left setup at SS at +2.6 ps on the
  extracted wires, against -0.5 ps in release-18 after the same session.
- ``eco/eco1_slew.tcl``, after the second threshold swaps, swaps to SLVT the drivers of nets
  whose loads come within 5% of the slew limit, unless that makes a hold miss. On release-18's
  final database it swapped 7 drivers (``place11293`` and ``u_tracker.retried[4]`` among them),
  left no pin over the limit, and kept hold at +4.4 ps.

===============================  ==============  ==============  ==============
figure                           release 1.2     release-17      release-18
===============================  ==============  ==============  ==============
setup at SS (sign-off)           +4.8 ps         +1.3 ps         -0.5 ps
hold at FF (sign-off)            +4.0 ps         +3.9 ps         +3.3 ps
insertion delay at SS            341.5 ps        346.9 ps        340.8 ps
skew at SS                       45.2 ps         52.9 ps         46.8 ps
clock-pin slew at TT             54.5 ps         66.7 ps         54.9 ps
slew pins over 320 ps at SS      0               0               8
feeds routed again               (start)         0               0
cells added / moved / resized    (start)         472 / 0 / 73    468 / 0 / 96
nets routed again                (start)         4,829           4,812
sign-off                         PASS            FAIL (1)        FAIL (3)
===============================  ==============  ==============  ==============

Release-18's release 1.2 figures equal release-12's; the release 1.2 column is release-11's, as
in ``runs/release-15.rst``.

A trial of commit c514315's ECO stages on this run's release 1.2 database (``make -o
build/lionfish_dcc/final.odb eco1-views THREADS=8 ROUTE_THREADS=10`` in a clone of c514315,
with a copy of this run's release build folder) placed the patch with 16 buffers for new loads
and 17 of the repair (452 new cells, the farthest register 23.1 um from its leaf's buffer), and
its first route session stopped on DRT-1231 at the same pin after 748 s. Its retry session was
still routing when the session was stopped for this landing, so it has no result.
