Run release-9 (trial): the clock feeds at a legal wide width, routed
====================================================================

The run took run release-7's database after the clock tree (``cts.odb`` and the stages before
it, copied, with their stamps) through the route stage alone, ``make build/lionfish_dcc/route.odb
THREADS=8 ROUTE_THREADS=10``, at commit 264f6ca, in its own clone. The change against release-7:
a non-default rule for the 133 nets of the regional and intake feeds (feed buffer, delay
buffers, repeaters and hub) at the next width of each layer's width table, 0.12 um on M4 and M5
and 0.16 um on M6 and M7, with 0.072 um spacing on M4 and M5 (the wide-metal spacing of the M4
table) and 0.064 um on M6 and M7. The early groups' feeds kept the default rule. Trial
release-8's double width is in no width table (``release-8.rst``).

Route
-----

::

    route: 133 clock feed nets at widths {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
    global route overflow: 0
    global route after hold repair slow setup WNS: -58.1 ps, TNS: -5763.0 ps, hold WNS: 25.4 ps
    global route after hold repair fast setup WNS: 136.5 ps, TNS: 0.0 ps, hold WNS: 3.8 ps
    detailed route time: 4489 s
    detailed route violations: 1

The router went from 47,315 violations to 25 by the 16th iteration and to 1 by the 22nd, where
it stayed to the 40th. After the 5th iteration 27 Rect Only markers stood on feed nets (423 in
release-8); none was left after the 15th. The one violation left is a short on M2 between two
signal nets at (116.0, 33.9) um, not on a feed. Release-7's route at the same point: -70.1 ps at
SS, 0 violations after 20 iterations in 3,616 s.

Clock arrivals on the routed wires
----------------------------------

The route database was extracted (``hold_eco.tcl`` with ``ECO_EXTRACT``) and its clock arrivals
measured at each corner, one a session (``excerpts/release-9-routed-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    323.3     51.9         348.4         43.6
    fast      12021    226.5     42.4         247.3         40.6
    channel_commands      603     -100   -105.4 -111.4 to -100.7      -60    -74.6  -81.3 to -69.2
    srams                   8      -70    -71.6  -72.8 to -69.8      -42    -44.2  -45.4 to -42.4
    intake                 71        0     10.7    -4.2 to 14.0        0     11.6     0.2 to 15.0
    PASS every limit met

Against release-7's routed tree (363.2 ps insertion, 60.7 ps skew, channel commands -81.9 ps at
FF), the wide feeds take the insertion delay under the 350 ps target and bring every group
within 20 ps of its plan. These are the arrivals of the detailed route, before the threshold
swap and hold ECOs, which add and size data cells only; the last figures come from the final
database.

Not run
-------

The ECO stages, fill, the views and the sign-off were not run on this database: the session
had no time left for them. The rule was taken out of the flow again (commit cb0c875), so
that the flow of the landed commit stays the signed-off flow of run release-7; the next work
puts it back and runs this database through the ECO stages and sign-off (its build folder,
``route.odb`` at 264f6ca, can be reused while the stamps match).
