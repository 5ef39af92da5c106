Runs
====

Each row is one run of the flow from a clean build folder, named by its date and purpose.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 38 ps setup and 8 ps hold
uncertainty, and ideal clocks before the clock tree. Instances exclude taps, fill and decap.
Overflow and DRC stay empty until routing is run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS ps
     - TNS ps
     - hold WNS ps
     - overflow
     - DRC
     - instances
     - cell area um2
   * - release-r6
     - 0022118, one clean clone (ROUTE_THREADS=12)
     - synthesis to make signoff, with the clock balance stage (SIGNOFF PASS, 28 checks; stream-rate, a listed miss, failed)
     - +5.1 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF, both modes)
     - 0
     - 0 (sign-off routing), DRC pass
     - 64,674 (routed)
     - 10,078.8 (routed)
   * - release-r5
     - dcedd2e (route on from 3e7ddd6), one build folder (ROUTE_THREADS=12), in progress
     - synthesis to the views; insertion delay 362.2 ps at SS (limit 350), no sign-off
     - +5.3 (final, SS)
     - 0.0
     - +4.0 (final, FF)
     - 0
     - 0 (router, iteration 30)
     - 64,536 (final)
     - 10,071.1 (final)
   * - function-r3
     - 6d3a8ae
     - bench, bench-deep, coverage and mutants; no layout
     -
     -
     -
     -
     -
     -
     -
   * - release-r4
     - d0748a7, on run release-r3's build folder (every stage's stamp matched)
     - make signoff on release-r3's layout (SIGNOFF PASS, 28 checks; stream-rate, a listed miss, failed)
     - +5.1 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF, both modes)
     - 0
     - 0 (sign-off routing), DRC pass
     - 64,143 (routed)
     - 10,007.4 (routed)
   * - release-r3
     - d09b819, one clean clone (ROUTE_THREADS=14 from the route stage)
     - synthesis to make signoff (SIGNOFF FAIL: clocks, sdc, constrained and exceptions timed out)
     - +5.1 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF, both modes)
     - 0
     - 0 (sign-off routing), DRC pass
     - 64,143 (routed)
     - 10,007.4 (routed)
   * - release-r2
     - cf918f8, one clean clone, brought to e065897/829ab2c and f84dfb0 at the hold and final stages
     - synthesis to the views (stopped as its sign-off began)
     - +5.0 (flow, SS, final)
     - 0.0
     - -3.6 (flow, FF, shift, before the hold-fix stage)
     - 0
     - 0 (clock-slew, hold ECO and hold-fix routes)
     - 64,145 (routed)
     - 10,007.6 (routed)
   * - trial-r3
     - cf918f8 on a copy of trial-r2's build (stages to the threshold ECO)
     - hold ECO to make signoff (SIGNOFF FAIL: slack, clocks, record)
     - +5.3 (sign-off, SS)
     - 0.0
     - -4.1 (sign-off, FF, shift)
     - 0
     - 0 (sign-off routing), DRC pass
     - 64,140 (routed)
     - 10,006.6
   * - trial-r2
     - 2729aaa, one clean clone
     - synthesis to the hold ECO's functional session (stopped in its scan shift session)
     - +5.1 (flow, SS, after the threshold ECO)
     - 0.0
     - +0.1 (flow, FF, func, before the hold ECO)
     - 0
     - 1 (router, M3 spacing), 0 after the hold ECO's route
     - 63,631 (after the tree)
     - 9,954.7 (after the tree)
   * - trial-r1
     - fcafdb2, one clean clone
     - synthesis to the threshold ECO (stopped before the hold ECO)
     - -7.7 (flow, SS, after the threshold ECO)
     - -10.7
     - -5.5 (flow, FF, before the hold ECO)
     - 0
     - 0 (router)
     - 62,976 (after the tree)
     - 9,853.4 (after the tree)
   * - function-r2
     - 2729aaa (bench), 662d67f (sign-off function checks)
     - bench, coverage and mutants; no layout
     -
     -
     -
     -
     -
     -
     -
   * - trial-d32
     - b67a0a3
     - place
     - +1.0
     - 0.0
     - -10.3
     -
     -
     - 53,685
     - 8,868.9
   * - trial-d32-fixes
     - 8a8c871
     - place
     - -2.4
     - -4.6
     - -11.5
     -
     -
     - not recorded
     - not recorded
   * - trial-d28
     - 8a8c871 with TRACKER_DEPTH 28
     - place
     - -0.6
     - -0.6
     - -11.8
     -
     -
     - 51,131
     - 8,204.2
   * - place-d32-nobuf
     - 8a8c871 without ABC's buffers
     - place
     - -29.5
     - -52.9
     - -5.6
     -
     -
     - 53,202
     - 9,175.2
   * - place-d28
     - cec45c6
     - place
     - -5.4
     - -5.4
     - -10.7
     -
     -
     - 50,868
     - 8,159.5
   * - trial-d30
     - 4357851 with the outline of b09cec7
     - place
     - +2.9
     - 0.0
     - -11.3
     -
     -
     - 53,671
     - 8,620.6
   * - release-1
     - RTL 475e193, flow a57aa46
     - detailed route, stopped in iteration 4 (out of memory)
     - -193.3 (global route)
     - -100,906.5
     - -157.9 (FF, global route)
     - 0
     - 36,859 (router, iteration 4 at 40%)
     - 63,979
     - 9,922.1
   * - release-2
     - RTL 475e193, flow 6453182 to 0027e58
     - final, ECO, GDS, views, whole sign-off (SIGNOFF FAIL, 6 checks)
     - -6.8 (sign-off, SS)
     - -32.5 (setup and output setup)
     - -20.5 (FF)
     - 0
     - 4 (router); routing check 4
     - 64,365
     - 9,765.0
   * - release-4
     - RTL 475e193, flow b701dba, one clone
     - hold ECO, SLVT ECO, final, GDS, views, whole sign-off (SIGNOFF FAIL: clocks and two
       stale pending rows; slack, electrical, sdc open)
     - -19.6 (sign-off, SS)
     - -111.4 (setup and output setup)
     - -13.4 (FF, shift)
     - 0
     - 0 (router); routing check clean
     - 65,851
     - 9,953.0
   * - release-20
     - c58bc66, one clean clone
     - make signoff of both releases, stopped in the ECO's sign-off: release 1.2 equal to
       release-12 (SIGNOFF PASS, own checks pass); ECO 1 final with load buffers and load
       splitting (setup +5.0 ps and 0 slew pins, met in sign-off); the ECO's sign-off, finished
       in a later session, failed routing, drc, goals, lvs and clocks (wires written after
       extraction; clock-pin slew 61.3 ps at TT)
     - +5.0 (flow, SS)
     - 0.0
     - +4.4 (flow, FF)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - release-21
     - cf50497, clone with release-20's release 1.2 stages
     - make signoff of both releases: release 1.2 equal to release-12 (SIGNOFF PASS, own checks
       pass); ECO 1 with the sprawling leaves left out and the slew swaps applied without
       extraction: every sign-off item met, the verdict failed only on the two stale pending rows
       (lvs, clocks), which were then removed
     - +6.3 (sign-off, SS)
     - 0.0
     - +4.4 (sign-off, FF)
     - 0
     - 0 (router, sign-off)
     - not counted
     - 9,948.8
   * - release-18
     - e10aa6f, one clean clone
     - make signoff of both releases: release 1.2 equal to release-12 (SIGNOFF PASS, own checks
       pass); ECO 1 with the 20 um pull (SIGNOFF FAIL: slack -0.5 ps, electrical 8 slew pins at
       SS, clocks on a stale pending row; clock-pin slew 54.9 ps, insertion 340.8 ps)
     - -0.5 (sign-off, SS)
     - -0.5
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router); routing and drc checks pass
     - 63,764
     - 9,947.0
   * - release-17
     - release-16's hold ECO output, second threshold swaps at db34ad8
     - threshold swaps after the hold ECO, final, views, whole sign-off (SIGNOFF FAIL: clocks
       alone, clock-pin slew 66.7 ps at TT against 60)
     - +1.3 (sign-off, SS)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (router); routing and drc checks pass
     - 63,768
     - 9,947.4
   * - release-16
     - release-12's final database, ECO 1 at 413e8aa (route) and 88463a5 (timing, hold)
     - ECO patch to views, whole sign-off (SIGNOFF FAIL: slack -4.4 ps, clocks); skew report
       meets every limit (insertion 346.9 ps)
     - -4.4 (sign-off, SS)
     - -4.4
     - +3.9 (sign-off, FF)
     - 0
     - 0 (router); routing and drc checks pass
     - 63,768
     - 9,947.4
   * - release-15
     - release-12's final database, ECO 1 at daa3425 (feeds held as special wires)
     - ECO patch to views, whole sign-off (SIGNOFF FAIL: slack, routing, drc; frozen and goals
       pass, 0 cells moved, 0 feeds moved)
     - -1.5 (sign-off, SS)
     - -1.5
     - +4.2 (sign-off, FF)
     - 0
     - 0 (router); routing check 4 places beside feeds, drc M4.S.2 2
     - 63,837
     - 9,954.2
   * - release-14
     - release-12's final database, ECO 1 at d4d7406 (nearest leaf, ports after buffers)
     - ECO patch to views; sign-off of frozen, goals, equiv, structure, crossings only (FAIL:
       frozen placement, one cell moved; goals)
     - -1.3 (flow, SS, final)
     - -1.3
     - +4.4 (flow, FF, final)
     - 0
     - 0 (router)
     - 63,848
     -
   * - release-13
     - release-12's final database, ECO 1 at 69184e9 to c8b4ed4
     - ECO patch, place, route, SLVT ECO, hold ECO, fill, views, sign-off (SIGNOFF FAIL: frozen,
       clocks, electrical, goals, record, and the function checks on stale patched sources)
     - +3.7 (flow, SS, final)
     - 0.0
     - +4.2 (flow, FF, final)
     - 0
     - 0 (router); routing check clean
     - 63,837
     - 9,954.5
   * - release-12
     - 921f591, clean clone, every stage built (release 1.2 rebuilt)
     - synthesis to views, whole sign-off (SIGNOFF PASS, 29 checks; the project's 7 checks pass)
     - +4.8 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router); routing check clean
     - 63,296
     - 9,889.7
   * - release-11
     - release-7's tree database, flow 5fa28db (feeds at double spacing)
     - route, SLVT ECO, hold ECO, final, GDS, views, whole sign-off (SIGNOFF PASS, 28 checks;
       the project's 7 checks pass)
     - +4.8 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router); routing check clean
     - 63,296
     - 9,889.7
   * - release-10
     - release-9's route database, flow 8c164f4 (feeds at 0.12 / 0.16 um)
     - SLVT ECO, hold ECO (two retries after DRT-1231; shift session stopped on DRT-0206), final,
       GDS, views, whole sign-off (SIGNOFF FAIL: routing, lvs, parasitics, slack)
     - +1.0 (flow, SS, final)
     - 0.0
     - -1.1 (flow, FF, final)
     - 0
     - 43 spacing markers beside the wide feeds and 2 open feed nets (sign-off routing)
     - 63,378
     - 9,898.6
   * - release-9
     - release-7's tree database, flow 264f6ca (feeds at 0.12 / 0.16 um)
     - route only; clock arrivals measured on its extraction
     - -58.1 (global route)
     - -5,763.0
     - 25.4 (SS, global route)
     - 0
     - 1 (router, a short on M2 between signal nets)
     - not recorded
     - not recorded
   * - release-8
     - release-7's tree database, flow a87bd2b (feeds at double width and spacing)
     - route, stopped in iteration 19 of the detailed route
     - -60.2 (global route)
     - -2,394.6
     - 8.3 (SS, global route)
     - 0
     - 536 (router, iteration 18), 279 Rect Only on the feed nets
     - not recorded
     - not recorded
   * - release-7
     - RTL 475e193, flow 58e4f2e (sign-off at 01c4857), synthesis from release-4
     - floorplan, placement, clock tree, route, SLVT ECO, hold ECO (one retry after
       DRT-1231), final, GDS, views, whole sign-off (SIGNOFF PASS, 28 checks)
     - +5.0 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router); routing check clean
     - 63,316
     - 9,892.3
   * - hold-retry-r6
     - release-6's database after the threshold swaps, flow 2163939
     - hold ECO, func mode with one retry after DRT-1231; shift mode stopped
     - +2.1 (flow, SS, extracted)
     - not recorded
     - +3.8 (flow, FF, extracted)
     -
     - 0 (router)
     - not recorded
     - not recorded
   * - release-6
     - RTL 475e193, flow 3a88416 to e09ea7f, stages to placement from release-4
     - clock tree, route, SLVT ECO, hold ECO stopped (DRT-1231), final, GDS, views, whole
       sign-off (SIGNOFF FAIL: ir and a stale pending row; slack and clocks open)
     - -24.0 (sign-off, SS)
     - -61.9
     - -13.0 (FF, func and shift)
     - 0
     - 0 (router); routing check clean
     - 62,683
     - 9,744.5
   * - tree-f
     - release-4's placement, flow 3a88416
     - clock tree (gate copies, scan chains ordered by leaf)
     - -12.2 (tree estimate)
     - -164.7
     - -15.2 (before hold repair)
     -
     -
     - 62,186
     - not recorded
   * - release-5
     - RTL 475e193, flow 230e2bf, stages to placement from release-4
     - clock tree, route, SLVT ECO, hold ECO stopped (DRT-1231)
     - -17.6 (flow, SS, extracted)
     - -115.4
     - -28.0 (flow, FF, extracted)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - route-d28
     - place-d28 database, stand-in clock tree
     - detailed route, stopped in iteration 6
     - -447.2 (global route)
     - -229,920.6
     - -176.7 (SS, global route)
     - 0
     - 22,438 (router, iteration 5)
     - 62,544
     - 9,293.2

Records of the runs that decided something:

- ``trial-depth.rst``: the first synthesis and placement, and the choice of ``TRACKER_DEPTH``.
- ``place-d28.rst``: the fixed outline, the scan chains, the worst placed paths, and the fixes
  to synthesis, ``scan_en`` and the tie cells on the way.
- ``early-d28.rst``: ``signoff run --early`` on the placed database, the port budgets of each
  mode, and the renamed command credit ports.
- ``trial-d30.rst``: 30 tracker entries for the longer hit loop, and the outline grown to keep 52%.
- ``function-d30.rst``: bench, coverage and mutants on the 30-entry RTL.
- ``release-1.rst``: the first pass through the clock tree and routing, its misses, and the
  checks run on the clock tree database.
- ``function-d31.rst``: the bench run ``go_ahead`` for the go-ahead bound, and the mutants that
  stay.
- ``release-2.rst``: the first routed database, the ECO stage, GDS, views and the whole
  sign-off run with its misses; RTL freeze.
- ``release-4.rst``: one clone from synthesis to the whole sign-off: clean route, hold repairs
  at global route and on the routed database, IR and DRC met; clock insertion, hold at FF on
  input ports and the clock-gate enable setup still missed.
- ``tree-r4.rst``: clock tree trials tree-a to tree-f on release-4's placement: why the
  insertion delay stayed over 350 ps, the clock gate copies and the scan order by leaf.
- ``release-5.rst``: the SDC read after the parasitics in every repair, the threshold swaps
  before the hold ECO, and a hold ECO whose detailed route stopped on DRT-1231.
- ``release-6.rst``: clock gate copies and scan chains ordered by leaf through to the whole
  sign-off: insertion and skew down, hold buffers halved, slew met; the hold ECO's route stopped
  again, and IR drop at a clock repeater missed.
- ``route-d28.rst``: the global-route layer adjustments, the detailed router's failure to
  converge on the dense centre, and a lower placement density that halved its violations.
- ``hold-retry-r6.rst``: the hold ECO's retry session after DRT-1231, on release-6's database
- ``release-7.rst``: the power grid under the SRAM columns, the gate reach, the intake feed and
  the ECO retry, through the whole sign-off (SIGNOFF PASS)
- ``release-8.rst``: trial of the clock feeds at double width and spacing, stopped in detailed
  routing on widths that the kit's width tables do not allow
- ``release-9.rst``: trial of the clock feeds at a legal wide width: routed insertion delay
  348.4 ps and skew 51.9 ps at SS, every offset within plan, before the ECO stages
- ``release-10.rst``: release-9's route through the ECO stages and sign-off: the ECO's detailed
  route left feed nets of the wide rule open and signal wires at minimum spacing beside them
- ``release-11.rst``: the clock feeds at double spacing, through the whole sign-off (SIGNOFF
  PASS, every project check passed): insertion delay 341.5 ps and skew 45.2 ps routed at SS
- ``release-12.rst``: release 1.2 rebuilt whole from a clean clone by one ``make signoff``
  (SIGNOFF PASS, every project check passed, every figure equal to release-11's), and its
  release verdict
- ``release-13.rst``: ECO 1 (the read retry) on release 1.2's final database in runs release-13
  and release-14: the patch, its equivalence, the long clock wires of the first leaf choice, the
  moved feeds, the sign-off of release-13 and the partial sign-off of release-14
- ``release-15.rst``: ECO 1 with the clock feeds held as special wires in every detailed route
  (runs release-15 to release-17): no feed moved, the coupling of new wires at minimum spacing
  beside the feeds, the margins, the second threshold swaps, and the sign-off of each run
- ``release-18.rst``: both releases in one ``make signoff`` from a clean clone: release 1.2
  rebuilt equal and signed off again, ECO 1 with the new registers near their leaves (clock
  slew met) failing setup by 0.5 ps and slew at 8 pins, the causes, the changes after it, and
  the fault that had kept eco1-stream-rate from running
- ``release-20.rst``: ``make signoff`` from a clean clone of c58bc66, stopped in the ECO's
  sign-off: release 1.2 signed off again, ECO 1 meeting setup and slew in the flow's reports, and
  the clock-pin slew of one leaf that the ECO routes again over the limit
- ``release-21.rst``: ECO 1 of cf50497 on release-20's release 1.2 database and both sign-offs:
  release 1.2 signed off again, and the ECO's sign-off meeting every item, with a verdict that
  failed only on two pending rows of release-20's misses
- ``trial-r1.rst``: the read retry in the RTL and the SRAM check derate through the threshold
  ECO: routed clean, 7.7 ps of setup left at SS before the hold ECO
- ``function-r2.rst``: release 2.0's bench, coverage and mutants, the failing line of each new
  test on the RTL before the mends, and the new surviving mutant
- ``trial-r2.rst``: release 2.0's RTL from an empty build folder to the hold ECO: the victim
  buffer's SRAM address at global route, setup +5.1 ps after the threshold ECO, and the route
  violation that the hold ECO's route cleared
- ``trial-r3.rst``: ``make signoff`` on trial-r2's layout: the hold ECO's output routed clean
  and signed off but for one shift-mode hold miss at FF (-4.1 ps) that no step timed after the
  hold ECO's route and 14 clock pins of two tracker leaves over the slew limit (80.7 ps at TT);
  the clock-pin slew ECO and the hold ECO's second pass that followed
- ``release-r2.rst``: release 2.0 from an empty build folder with the clock-slew stage (the two
  leaves at 40.3 ps at TT at most), the hold ECO's second pass and the hold-fix stage, stopped
  before its sign-off; the flow repeated trial-r2 exactly up to the threshold ECO, and the
  hold miss that ``repair_timing -hold`` drops
- ``release-r3.rst``: release 2.0 from an empty build folder through ``make signoff``, with the
  detailed routes on 14 threads: every stage's figures, and SIGNOFF FAIL from the time-out of the
  timing audit at SS, which left clocks, sdc, constrained and exceptions unjudged
- ``release-r4.rst``: ``make signoff`` on release-r3's layout with ``patience = 4``: SIGNOFF PASS
  (28 checks), the audit's 74 minutes against the 80 allowed, and the project's checks, of which
  only the listed stream-rate miss failed
- ``function-r3.rst``: the parked-pass mend for a channel that closes the empty cycle (V4-1),
  ``parked_drain`` failing before it at 30 and 48 entries and passing after, and the bench,
  coverage and mutants of the mended RTL
- ``release-r5.rst``: the mended RTL from synthesis, stage by stage against release-r3, up to
  the views, the hold ECO's three DRT-1231 retries, and the two clock targets it misses
- ``ci-stall.rst``: the synthesis hang in a CI run without ``TERM``, its cause in ABC's line
  editor, the fixed terminal setting and the time-out of synthesis in CI
- ``mutants-tests.rst``: the five surviving mutants read against the specification, none of them
  tied to a stated behaviour, and the port timing that mutants 2 and 104 change under load, and
  run snoop-order: the bench's check of the snoop order on ``msh_snp``, which now catches mutant 2
  (28 of 30, 18 of 20), and run command-hold: the check that the ``ch_cmd`` fields hold between
  commands, which catches mutants 9 and 97 (29 of 30, 19 of 20), the coverage build's
  ``ring_reset`` run where ``ch_cmd_wr_data`` changed at the first edge of ``rst_mem_n``, and
  the check after the specification allowed that one change (coverage 100% of lines and branches)
