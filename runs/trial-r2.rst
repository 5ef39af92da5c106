Run trial-r2: release 2.0's RTL through the release's flow
==========================================================

Commit 2729aaa holds release 2.0's RTL: the read retry and the mends of the faults found in
release 1.3 (design review V3-1 to V3-6). This run took it through the release's flow in a clone
with an empty build folder: ``make cts THREADS=8``, then, once run trial-r1's detailed route had
ended, ``make route THREADS=8 ROUTE_THREADS=8`` and ``make final THREADS=8 ROUTE_THREADS=8``.
Later commits change documents, scripts, the bench and ``signoff/`` only, so the flow's inputs
are those of the head.

Stages
------

::

    synth: 49999 1.94E+04 cells
    floorplan utilization, cells and macros: 52.43 %
    place cells: 55702
    place setup WNS: 0.3 ps
    cts cells: 63631
    cts setup WNS: -2.9 ps
    cts hold buffers: 3482, 355.4 um2, 3.57 % of cell area
    hold func: WNS after repair 7.1 ps, 282 cells added, setup WNS -4.4 ps
    hold shift: WNS after repair 7.8 ps, 159 cells added, setup WNS 3709.0 ps
    global route overflow: 0
    global route after hold repair slow setup WNS: -42.6 ps, TNS: -7753.9 ps, hold WNS: 14.1 ps
    global route after hold repair fast setup WNS: 135.8 ps, TNS: 0.0 ps, hold WNS: 4.9 ps
    detailed route time: 6135 s
    detailed route violations: 1
    detailed route antenna violations: 0
    eco func before slow: setup WNS -79.7 ps, TNS -5154.4 ps, hold WNS 9.7 ps, TNS 0.0 ps
    eco func: 141 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 9.7 ps, TNS 0.0 ps
    eco func after fast: setup WNS 155.5 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps
    eco shift after fast: setup WNS 4217.2 ps, TNS 0.0 ps, hold WNS -4.6 ps, TNS -11.1 ps
    hold eco func: 5 cells added, 0 resized, 31 nets of them and 6 cells beside them routed again
    hold eco func: detailed route 0 violations, 1390 s
    check_opens: 67463 nets, 0 open

The mends add 778 cells to synthesis (49,221 in trial-r1), most of them the snoop issuer's
queue of waiting decisions (268 flops against 132 for the round robin it replaces) and the
tracker's victim line write. ``make check-floorplan`` passes 7 of 7 on the placed database,
``signoff run --early`` on the global placement passes lock, placement, exceptions, constrained
and sdc, and ``signoff run --only crossings,structure,macros,grid,size -D stage=cts`` passes
all five.

At global route the worst setup paths at SS are the victim buffer's SRAM address (-42.6 ps),
whose read slot comes from a round-robin search over 30 stored flags that synthesis maps as a
chain of about 25 AO21 and OA21 gates from ``drain_entry``, then clock-gate enables of the
write buffer's rows (-31.0 ps), the completion unit's parked choice (-27.2 ps) and the snoop
issuer's ``current_bits`` (-23.0 ps). The SRAM address now needs 55 ps of setup, 5 ps more
than in release 1.2.

After the threshold ECO, setup at SS is +5.1 ps in the flow's own report (release 1.2's
sign-off: +4.8 ps), with the SRAM checks 10% larger, and the one hold miss left is in scan shift
at FF (-4.6 ps), which the hold ECO is there to repair.

The detailed route left one violation after its 40 iterations, a metal spacing between the
signal net ``_26400_`` and VDD on M3 at (126.897, 43.453) um. Sign-off's routing check would
fail on it. The functional session of the hold ECO routed the design again in detail around
its 5 new cells and reported 0 violations, so that route cleared it; no DRC of the result has
been run.

.. image:: layout-trial-r2.png

The picture shows the units after the clock tree (``make pictures`` on ``cts.def``).

The run was stopped at 15:03 in the hold ECO's scan shift session, after the functional
session's output had been extracted with no open net, so that the work could land. The hold
stage has no database yet and runs again in full. Not run: the hold ECO's shift session, fill,
extraction, GDS, views, ``make signoff`` and every sign-off check that needs routing.
