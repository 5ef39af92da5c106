Run release-6: clock gate copies, scan order by leaf and the sizing ECO
======================================================================

The run took release-4's synthesis, floorplan and placement (their stamps matched, so they were
copied and not run again) through the clock tree, routing, the ECO stages, fill, GDS, the views
and a whole ``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record``, in its own clone.
The clock tree ran at commit 3a88416, with four threads; routing at 70ff440. The threshold swap
ECO then stopped on its own check (below), and the make was started again at e09ea7f, from
which every later stage was built. No stage read an input that changed after it ran: the later
commits touched only the ECO scripts and the documents.

What changed since run release-4
--------------------------------

- The clock tree copies each clock gate per cluster of 72 registers within 60 um, so every
  branch has one level of leaves, with BUFx16f leaves (``tree-r4.rst``).
- The scan chains are ordered again leaf by leaf after the tree.
- Every repair session reads the SDC after the parasitics (``release-5.rst``).
- Shift mode times the channel outputs against the ``scan_clk`` pin.
- The tree stage repairs slew to a 40% margin; the hold ECO buffers any load still over its
  slew limit.
- The threshold swaps run before the hold ECO, which also sizes up cells on the paths still
  short of setup, and retries its detailed route after DRT-1231.

Clock tree and routing
----------------------

::

    clock: 779 branches taken off the clk_mem root, 690 behind clock gates (589 gate copies), 79 tiles
    clock: pass 8, mean on time 327.7 ps, 87 of 779 branches off by more than 10 ps, worst 22.6 ps
    scan: 62 runs ordered by clock leaf, hops between leaves 9251 before and 2206 after, 52 idle buffers removed
    cts cells: 62186
    cts hold buffers: 3308, 337.6 um2, 3.48 % of cell area
    hold func: WNS after repair 7.9 ps, 377 cells added, setup WNS -12.1 ps
    hold shift: WNS before repair -80.7 ps
    hold shift: WNS after repair 8.0 ps, 78 cells added, setup WNS 3693.1 ps
    global route usage: Total          6003118       1639078           27.30%             0 /  0 /  0
    global route after hold repair slow setup WNS: -87.7 ps, TNS: -6043.0 ps, hold WNS: 12.1 ps
    global route after hold repair fast setup WNS: 132.8 ps, TNS: 0.0 ps, hold WNS: 5.0 ps
    detailed route time: 4293 s
    detailed route violations: 0

The tree's figures on the placement estimate equal those of trial tree-f, which ran on the same
placement database. The detailed route took 27 iterations and 72 minutes, against 8 and 44 in
release-4, but ended clean.

ECO stages
----------

The first threshold swap plan stopped on the stage's own check::

    [ERROR FLW-0802] eco: hold20185 changed from HB4xp67_ASAP7_75t_L 64422 158220 R0 to BUFx4_ASAP7_75t_SL 64422 158220 R0, not by a threshold swap

The resizer took the hold buffer on the clock-gate enable path for a cell with an SLVT twin.
The stage now marks the hold buffers untouchable before it plans (e09ea7f), and ran again::

    eco func before slow: setup WNS -144.2 ps, TNS -3447.3 ps, hold WNS 12.1 ps, TNS 0.0 ps
    eco func before fast: setup WNS 153.3 ps, TNS 0.0 ps, hold WNS -13.0 ps, TNS -202.5 ps
    eco func: 238 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS -24.0 ps, TNS -57.0 ps, hold WNS 12.1 ps, TNS 0.0 ps
    hold eco func: 0 nets with load pins over their slew limit
    hold eco func: 58 cells sized up
    hold eco func: 93 cells added, 58 resized, 874 nets of them and 190 cells beside them routed again
    hold eco func: the detailed route stopped in attempt 1, u_tracker.g_entry\[25\].socket_q\[2\]$_DFF_P_/D has no access point

The retry of commit 6ee1a0d took that cell's nets off and called the detailed router again in
the same session. That second route started from 636 violations and ended at 636 after its
40th iteration, 3,337 s in all, so the retry does not work in one session; it was taken out
again (6163b5f), and the stage now lets the routed database go on, as before. The make was
stopped in the shift-mode hold ECO, which would have routed again, and the database with 636
violations was not used.

Final database
--------------

Fill, extraction, GDS, the views and the sign-off then ran in a second clone at e09ea7f on the
threshold swap database in place of the hold ECO's (``make signoff -o
build/lionfish_dcc/hold.odb`` with ``eco.odb`` copied to ``hold.odb``), which is what the
stage of 6163b5f gives when its detailed route stops. So the routed database keeps the clean
route, and the hold at FF and the setup at SS that the two ECOs had to mend stay open::

    final fill: 61968 decap cells, 39409 filler cells
    final slow setup WNS: -24.0 ps, TNS: -57.0 ps, hold WNS: 12.1 ps, TNS: 0.0 ps
    final fast setup WNS: 153.3 ps, TNS: 0.0 ps, hold WNS: -13.0 ps, TNS: -202.5 ps

Sign-off
--------

The command's verdict is SIGNOFF FAIL: 24 checks passed, 2 failed and 2 were open
(``excerpts/release-6-signoff.txt``; ``runs/signoff.csv`` holds the figures):

==============  ============================================================================
check           result
==============  ============================================================================
electrical      fail only on the pending row of release-4: no slew, capacitance or fanout
                miss is left (release-4 had 14 pins over the slew limit)
ir              fail: VSS 3.40% at ``clk_mem_region16_repeater_1``, a BUFx24 feed repeater
                of the clock tree; VDD passed
slack           open: setup -24.0 ps at SS on the enable of ``u_channel_out.u_read_gate``
                and -15.0 to -4.3 ps on four copies of the ``u_rsp_queue`` slot gates; hold
                -13.0 ps at FF on 47 scan hops between tracker entries in func, 55 in shift
clocks          open: clock-pin slew 64.47 ps at TT on 3 of 12,859 pins, on a leaf of a gate
                copy whose registers spread up to 60 um
==============  ============================================================================

Every other check passed: routing, DRC, LVS, equivalence, gate simulation, crossings, bench,
coverage, mutants, sdc (with the channel outputs against the ``scan_clk`` pin in shift mode),
constrained, exceptions and the goals, the die area of 41,225 um2 among them. The mesh inputs'
hold, -11.6 ps in release-4, no longer misses: the flow's repairs now count from sign-off's
reference register, and the flow's own figures on the final database equal sign-off's (-24.0 ps
setup at SS, -13.0 ps hold at FF).

The routed skew schedule report (``excerpts/release-6-routed-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    331.9     57.6         365.9         75.2
    fast      12021    230.2     51.2         259.5         60.0

Against release-4 routed, the insertion delay fell from 381.4 to 365.9 ps and the skew from 77.3
to 57.6 ps at SS; routing added 15.7 ps of insertion and 17.5 ps of skew to the estimate. The
channel command group sits at -113.6 ps and the SRAMs at -85.5 ps, within 20 ps of plan, but the
intake group at +27.9 ps is not.

==================================  ============  ============
figure                              release-4     release-6
==================================  ============  ============
routed cells (no fill, decap, tap)  65,851        62,683
hold buffers routed                 7,808, 8.01%  3,805, 3.99%
SLVT share                          5.65%         4.06%
setup at SS (sign-off)              -19.6 ps      -24.0 ps
hold at FF (sign-off)               -11.6 ps      -13.0 ps
slew misses                         14 pins       none
insertion delay routed, SS          381.4 ps      365.9 ps
skew routed, SS                     77.3 ps       57.6 ps
VSS IR drop                         2.64%         3.40%
==================================  ============  ============

Not run or not checked
----------------------

The hold ECO's repairs (58 cells sized up, 93 buffers) are not in the database, so the setup and
hold misses above are those before it. ``make tracker-loop`` was not run on this database.

The project's checks after it, from ``make signoff``::

    check-floorplan   pass, 7 of 7
    scan-sim          pass: every one of the 16 chains shifts a pattern to scan_out (74 s)
    four-state        pass
    check-cells       pass: 62,683 cells, SLVT 4.06%, 3,805 hold buffers, 388.3 um2, 3.99%
    skew-report       fail: insertion delay 365.9 ps at SS against 350 ps, intake offset
                      +27.9/+23.8 ps against 0 within 20 ps
    ir-columns        fail: VSS 3.40% in the rbuf pair 1 column, at clk_mem_region16_repeater_1;
                      the other columns 0.80 to 1.39%, the rest of the core 2.06%
    check-views       pass: every compared arc within 5 ps, the abstract as the database

The skew report above is the one that ``make views`` wrote. The sign-off target's own call of
``make skew-report`` was stopped: in this second clone the stamps of the stages before
the ECO were missing, so its prerequisites began to rebuild the clock tree.
