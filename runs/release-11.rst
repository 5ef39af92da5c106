Run release-11: the clock feeds at double spacing
================================================

The run took run release-7's database after the clock tree (``cts.odb`` and the stages before
it, copied with their stamps, which matched) through routing, the ECO stages, fill, GDS, the
views and the whole sign-off in its own clone at commit 5fa28db:
``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record``. A first start at commit
209ae30 was stopped at its global route: the wide rule's lines, left below the new ones in
``setup.tcl``, had overridden them (``route: 133 clock feed nets at spacings {M4 0.072 M5 0.072
M6 0.064 M7 0.064}``). Commit 5fa28db removed them.

What changed since run release-7
--------------------------------

- Routing: the 133 nets of the regional and intake clock feeds (the buffer beside the mux,
  delay buffers, repeaters and hub) get a non-default rule of default width and double spacing,
  0.048 um on M4 and M5 and 0.064 um on M6 and M7. In release-7 the two 100 um feed segments to
  the latest sink carried 20.5 and 22.8 fF, against about 18 fF on the tree's estimate, and were
  21.4 ps slower than estimated. The early groups' feeds keep the default rule.
- Hold ECO: every non-default rule is taken off before the detailed route, which had left nets
  of a rule open (run release-10). After each mode, the output is extracted and
  ``scripts/check_opens.py`` looks for open nets, which a repair session would route again.

Route
-----

::

    route: 133 clock feed nets at spacings {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
    global route overflow: 0
    global route after hold repair slow setup WNS: -62.5 ps, TNS: -2523.5 ps, hold WNS: 19.4 ps
    global route after hold repair fast setup WNS: 143.3 ps, TNS: 0.0 ps, hold WNS: 4.8 ps
    detailed route time: 4365 s
    detailed route violations: 0

Release-7 had -70.1 ps at global route and 3,616 s of detailed route. On the detailed route
(``route.odb`` with the SLVT ECO's extraction of it, run outside the flow,
``excerpts/release-11-route-skew.txt``) the insertion delay is 341.3 ps and the skew 45.2 ps at
SS, and every group is within its window. The two feed segments to release-7's latest sink (region
12) carry 11.9 and 15.0 fF, against 20.5 and 22.8 fF in release-7.

ECO stages and final database
-----------------------------

::

    eco func before slow: setup WNS -109.1 ps, TNS -4960.5 ps, hold WNS 12.5 ps, TNS 0.0 ps
    eco func: 257 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 12.5 ps, TNS 0.0 ps
    eco func after fast: setup WNS 153.6 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps
    hold eco func: 11 cells added, 0 resized, 52 nets of them and 15 cells beside them routed again
    hold eco func: detailed route 0 violations, 682 s
    check_opens: 66607 nets, 0 open
    hold eco shift before fast: setup WNS 4154.8 ps, hold WNS 0.4 ps, TNS 0.0 ps
    hold eco shift: 16 cells added, 0 resized, 79 nets of them and 19 cells beside them routed again
    hold eco shift: detailed route 0 violations, 812 s
    check_opens: 66623 nets, 0 open
    final slow setup WNS: 4.8 ps, TNS: 0.0 ps, hold WNS: 12.5 ps, TNS: 0.0 ps
    final fast setup WNS: 153.6 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The threshold swaps alone closed setup. The hold ECO added 27 buffers and sized no cell, and
neither detailed route stopped on DRT-1231.

The skew schedule report that ``make views`` wrote (``excerpts/release-11-routed-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    317.7     45.2         341.5         41.0
    fast      12021    220.4     40.1         243.1         37.9
    channel_commands      603     -100   -102.5 -108.4 to -96.9       -60    -71.1  -79.0 to -65.5
    srams                   8      -70    -72.7  -74.2 to -69.5       -42    -43.2  -44.6 to -40.1
    intake                 71        0      2.7    -11.9 to 7.0         0      3.2     -7.7 to 7.8
    PASS every limit met

Sign-off
--------

The command's verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (``excerpts/release-11-signoff.txt``; ``runs/signoff.csv``
holds the figures). Against release-7:

======================================  ========================  ========================
check or figure                         release-7                 release-11
======================================  ========================  ========================
verdict                                 SIGNOFF PASS, 28 passed   SIGNOFF PASS, 28 passed
setup at SS (sign-off)                  +5.0 ps                   +4.8 ps
hold at FF (sign-off)                   +4.0 ps                   +4.0 ps
clock-pin slew at TT                    58.88 ps                  54.52 ps (limit 60)
static IR drop, VDD and VSS             1.74%, 2.00%              1.61%, 1.99%
routed cells (no fill, decap, tap)      63,316                    63,296
hold buffers routed                     4,106, 4.24%              4,086, 4.22%
SLVT share                              4.07%                     4.09%
insertion delay routed, SS              363.2 ps                  341.5 ps
skew routed, SS                         60.7 ps                   45.2 ps
channel command offset, SS/FF           -116.6/-81.9 ps           -102.5/-71.1 ps
SRAM offset, SS/FF                      -83.9/-52.1 ps            -72.7/-43.2 ps
intake offset, SS/FF                    +0.1/+1.6 ps              +2.7/+3.2 ps
power (sign-off ``power``)              84.1 mW                   84.0 mW
======================================  ========================  ========================

The project's seven checks after it, from ``make signoff``, which counts 8 passed (the
sign-off command and these) and 0 failed::

    check-floorplan   pass, 7 of 7
    scan-sim          pass: every one of the 16 chains shifts a pattern to scan_out (71.7 s)
    four-state        pass
    check-cells       pass: 63,296 cells, SLVT 4.09%, 4,086 hold buffers, 417.0 um2, 4.22%
    skew-report       pass: every limit met
    ir-columns        pass: every column within 0.63 to 1.39%, the rest of the core 1.99% (VSS)
    check-views       pass

``make tracker-loop`` on the routed database at SS: +69.1 ps into ``u_tracker.dep`` and +416.8
ps from the entry registers into it (release-7: +72.7 and +438.7 ps).

Not run or not checked
----------------------

``make hold-classes`` was not run. The clock tree is release-7's, so the tree stage's own
figures are in ``release-7.rst``. The ECO route takes the feeds' rule off, so a feed that an
ECO routes again keeps only the default spacing; in this run neither hold ECO changed a feed
enough to move the report (341.3 ps before the ECO stages, 341.5 ps after). Whether release-9's
own detailed route, with the wide rule, met sign-off's spacing rule was not checked.
