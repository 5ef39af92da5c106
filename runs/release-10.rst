Run release-10: the wide clock feeds through the ECO stages and sign-off
=======================================================================

The run took trial run release-9's detailed route (``route.odb`` and every earlier stage,
copied with their stamps, which matched) through the ECO stages, fill, GDS, the views and the
whole sign-off in its own clone at commit 8c164f4, which put the wide feed rule of 264f6ca back
into the flow: ``make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record``. The verdict
is SIGNOFF FAIL, and the wide feed rule is given up.

ECO stages
----------

::

    eco func before slow: setup WNS -118.3 ps, TNS -3323.9 ps, hold WNS 23.0 ps, TNS 0.0 ps
    eco func: 246 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS -13.7 ps, TNS -13.7 ps, hold WNS 23.0 ps, TNS 0.0 ps
    hold eco func: 18 cells added, 13 resized, 218 nets of them and 46 cells beside them routed again
    hold eco func: the detailed route stopped after 331 s; u_tracker.g_entry\[19\].set_q\[20\]$_DFF_P_/D has no access point (DRT-1231)
    hold eco func: the detailed route stopped after 426 s; u_tracker.g_entry\[26\].new_word_q\[18\]$_DFF_P_/D has no access point (DRT-1231)
    hold eco func: detailed route 0 violations, 1862 s
    hold eco shift before fast: setup WNS 4134.0 ps, hold WNS -1.1 ps, TNS -1.3 ps
    hold eco shift: 20 cells added, 0 resized, 113 nets of them and 28 cells beside them routed again
    hold eco shift: the detailed route stopped after 1037 s (DRT-0206); the routed database goes on without the 20 new and 0 resized cells
    final slow setup WNS: 1.0 ps, TNS: 0.0 ps, hold WNS: 23.4 ps, TNS: 0.0 ps
    final fast setup WNS: 151.3 ps, TNS: 0.0 ps, hold WNS: -1.1 ps, TNS: -1.3 ps

The functional hold ECO needed two retry sessions after DRT-1231 (release-7 needed one). The
shift-mode session stopped in the router's last connectivity check::

    Error: clk_mem_region22_hub_net 1 pin not visited #guides = 76
    INSTTERM: (INST/CELL/TERM/NET) clock_region22_tap_1_3 BUFx16f_ASAP7_75t_SL A clk_mem_region22_hub_net
    [ERROR DRT-0206] checkConnectivity error.

That net, a regional feed of the wide rule, had been left open by the functional session's
detailed route, which had ended without an error. ``scripts/check_opens.py``, written after
this run, follows each net's resistors in a SPEF file from its driver. On this run's
``final.spef`` it fails and names two feed nets::

    check_opens: clk_mem_intake_net leaves clock_intake_delay_1/A unjoined
    check_opens: clk_mem_region22_hub_net leaves clock_region22_tap_1_3/A unjoined
    check_opens: 66705 nets, 2 open

On release-9's ``route.spef`` and on release-7's ``final.spef`` it finds none open.

Sign-off
--------

SIGNOFF FAIL: 24 checks passed, and routing, lvs, parasitics and slack failed
(``excerpts/release-10-signoff.txt``):

- lvs, parasitics and routing name the two open feed nets;
- slack: hold at FF misses by 1.1 ps on two scan inputs, which the stopped shift-mode
  session would have repaired;
- routing: 28 spacing markers on M4 and 13 on M5, and one corner and one end-of-line marker, each
  between a wide feed and a signal wire at 0.024 um. The kit's spacing table asks 0.072 um beside
  wires wider than 0.025 um.

Each of the 29 signal nets at those markers has other resistance in ``final.spef`` than in
``route.spef``, so the ECO's detailed route placed them. The router's own check
(``drt::check_drc`` over x 118 to 130 um, y 60 to 100 um, run on ``final.odb`` outside the flow,
with the rule loaded) reports none of the ten markers that sign-off lists in that window. So in
an ECO route the router neither keeps the wide-metal spacing beside a wire of a non-default rule
nor, at times, its connection.

The skew schedule report on the final database (``excerpts/release-10-routed-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    323.6     63.5         352.8         43.6
    fast      12021    226.8     54.8         252.9         40.6
    channel_commands      603     -100   -105.7 -111.7 to -101.0      -60    -74.8  -81.6 to -69.4
    srams                   8      -70    -71.7  -73.0 to -70.0      -42    -44.3  -45.6 to -42.6
    intake                 71        0      9.9    -5.0 to 13.2        0     10.8    -0.5 to 14.2
    MISS insertion delay 352.8 ps at slow exceeds 350 ps

The ECO also made the tree later. The latest sink moved from 348.4 to 352.8 ps. A timing of its
clock path on ``route.odb`` and on ``final.odb`` (outside the flow, SS, each with its own
extraction) puts all of the change on one net, the region 18 feed from its repeater to its hub:
it arrives 8.1 ps later, since the ECO routed it again at 3,249 ohm against 2,457. The arrivals
behind the two open nets are not real.

======================================  ========================  ========================
figure                                  release-7                 release-10
======================================  ========================  ========================
verdict                                 SIGNOFF PASS              SIGNOFF FAIL
setup at SS (flow, final)               +5.0 ps                   +1.0 ps
hold at FF (flow, final)                +4.0 ps                   -1.1 ps
insertion delay, SS, detailed route     not measured              348.4 ps (release-9)
insertion delay, SS, final              363.2 ps                  352.8 ps
skew, SS, final                         60.7 ps                   63.5 ps
channel commands, SS/FF, final          -116.6/-81.9 ps           -105.7/-74.8 ps
hold buffers (``make check-cells``)     4.24%                     4.30%
======================================  ========================  ========================

Repair trial
------------

The flow then got a check after each mode's hold session: the output is extracted, and
``check_opens.py`` names any open net, which a repair session routes again (commit 8a476f6).
That step was run on this run's functional output in a second clone, with the Makefile's own
recipe lines::

    hold eco func: repair 1, wires taken off the open nets {clk_mem_intake_net, clk_mem_region22_hub_net}
    check_opens: clock_region11_delay_3_net leaves clk_mem_region11_repeater_1/A unjoined
    hold eco func: repair 2, wires taken off the open nets {clock_region11_delay_3_net}

The first repair joined both nets and opened a third feed net of the rule. The second was
stopped before it ended, to leave memory for run release-11's detailed route.

What followed
-------------

- The wide feed rule is out of the flow (commits 209ae30 and 5fa28db). Run release-11 gives the same
  feeds double spacing at default width. It aims at the measured cause, the coupling capacitance,
  and keeps every wire in the width and spacing tables.
- The hold ECO takes every non-default rule off before its detailed route.
- The open-net check and repair after each hold session stay in the flow. A session that stops
  on DRT-0206 retries with the named net's wires taken off.

Not run
-------

The repair trial's second session was stopped. The channel command offset passes in this
run's report, but that rests on a tree with two open feeds, so it is no result. ``make
tracker-loop`` and ``make hold-classes`` were not run. Whether release-9's own detailed route
already passed sign-off's spacing rule is not known, because sign-off was run only on the final
database.
