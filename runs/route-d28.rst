Run route-d28: routing settings on the place-d28 database
=========================================================

This run took the placed database of run place-d28 (RTL cec45c6) through routing, fill, GDS
and the views, to set the global-route layer adjustments and to learn the run times of the
stages after the clock tree. The clock tree was a stand-in: plain ``clock_tree_synthesis``
with BUFx4 to BUFx12 and one ``repair_timing -hold`` capped at 15% more buffers, which
stopped at the cap (RSZ-0060, 8,759 hold buffers) with hold at -90 ps and setup at -398 ps.
Its timing therefore says nothing about the design. The stages ran ``flow/lib/route.tcl``,
``finish.tcl``, ``views.tcl`` and ``scripts/write_gds.py`` outside the make on copies of the
databases, with ``THREADS=4`` and ``ROUTE_THREADS=8``, on a machine shared with other jobs.

Global-route settings
---------------------

Four sets of layer adjustments were tried on the same tree. None overflowed, but every
derating of 0.25 or more made the router detour around the tracker and the mesh band, with
more wire and worse setup on global-route parasitics:

================================================  ========  ==========  ============
adjustments                                       run time  wire usage  setup WNS ps
================================================  ========  ==========  ============
none                                              41 s      1,626,075   -415.7
M2 0.15, M3 0.10, M4 0.05 (adopted)               65 s      1,633,604   -447.2
M2 0.5, M3 0.35, M4 0.25, M5 0.15, M6 0.1         1,272 s   1,877,736   -1,127.7
0.25 on M2 to M7 (the platform's default)         2,831 s   1,950,224   -2,149.2
================================================  ========  ==========  ============

The adopted set moves about 80,000 gcell tracks of wire from M2 and M3 to M5 to M7 for 0.5%
more usage. Its congestion picture (``congestion-route-d28.png``, the busier direction of
each gcell in steps of 10%, SRAMs outlined) has three hot areas: the tracker and decision
logic in the centre, the mesh band north of the west ``rbuf`` pair, and the east channel
between ``wbuf`` and ``vbuf``. The south band and the west strip are almost empty.

Detailed routing did not converge
---------------------------------

==========================  ==========  =======
iteration                   violations  minutes
==========================  ==========  =======
0                           69,682      13.8
1                           41,320      12.9
2                           41,440      11.4
3                           28,269      13.1
4                           24,365      12.0
5                           22,438      11.3
==========================  ==========  =======

The router was stopped in iteration 6, after 75 minutes. It held 17 GB. A second copy, stopped
after two iterations, placed its markers in the centre: of 32,760, over 16,000 lie in the
30 x 30 um square from (110, 70) to (140, 100), where the cells with the stand-in tree's hold
buffers fill 72 to 89% of each 10 um bin, against 53% for the core. They are shorts,
end-of-line keep-outs and spacing on M2 to M5. The cause is the local density that placement
leaves, which no layer adjustment can cure.

Placement experiments
---------------------

Each change below was made in a scratch copy of the global placement and placement steps,
followed by the same stand-in tree and ``route.tcl``. The router's first iterations judge
them, at 4 threads each:

=====================================  ===========  ===========  ===========  ===========  ========
placement                              densest bin  iteration 0  iteration 1  iteration 2  place WNS
=====================================  ===========  ===========  ===========  ===========  ========
as in place-d28 (density 0.62)         68%, 94%     69,682       41,320       41,440       -5.4 ps
padding of 2 sites, 1 in legalization  71%, 84%     75,881       stopped                   -8.5 ps
``-routability_driven``                67%, 91%     60,880       stopped                   -4.0 ps
density 0.50                           56%, 81%     52,834       19,971       19,127       -2.9 ps
=====================================  ===========  ===========  ===========  ===========  ========

The densest bin is the fullest 10 um square of cell area, after placement and after the
stand-in tree with its hold buffers. With density 0.50, five bins exceed 70% after the tree,
against 29 as in place-d28.

Padding every cell spread the peaks but lengthened every wire. A global placement density of
0.50, which fills the empty south band and west strip, halved the violations after two
iterations and did not cost setup. It is the change proposed for the placement settings.

That copy was left to route further, alone on the machine at 4 threads. It fell to 1,163
violations by iteration 8 and to 164 by iteration 24, and then stalled between 164 and 1,003
(292 in iteration 28). It was stopped in iteration 29, after 3 hours 18 minutes of detailed
routing, so where the last violations lie is not known:

==========  ======  ======  =====  =====  =====  ===  ===  =====  ===
iteration   0       1       3      5      8      12   16   25     28
==========  ======  ======  =====  =====  =====  ===  ===  =====  ===
violations  52,834  19,971  5,238  2,094  1,163  456  244  1,003  292
==========  ======  ======  =====  =====  =====  ===  ===  =====  ===

Later stages
------------

The stages after routing were run on the copy that had routed two iterations (41,320
violations), only to time them and to check their outputs:

=================================================  =========
step                                               wall time
=================================================  =========
fill, final database, extraction, timing           1 min 38 s
GDS merge (113 MB, 140 cells)                      9 s
layout picture                                     6 s
views at SS                                        72 s
views at FF                                        65 s
``check_antennas`` on the routed database          15 s
=================================================  =========

Fill placed 56,921 decap and 32,427 filler cells. The first attempt stopped with ``DPL-0050
No fillers found for SLVTN``: the SLVT cells need fill of their own threshold, and the fill
list now has both. ``check_antennas`` finds nothing, because the kit's technology LEF has no
antenna rules, and ``repair_antennas`` only warns that there is no diode (GRT-0246). Run after
global routing, ``check_antennas`` did not finish in 8 minutes and was stopped, so the
routing step runs it after the detailed route only. ``write_gds.py`` failed as it should when
it was given no ``--abstract`` for the SRAM (``fakeram7_64x256 has no layout``), because the
kit holds no layout for that macro. ``layout-route-d28.png`` is the layout picture of that
two-iteration copy, with the supply grid in pale grey.

The views at SS and FF carry no driving cell on ``clk_mem`` or ``clk_ring``; the SS model gives
685 ps from the clock to ``ch_rd_credit`` and the FF model 400 ps.

Not run or not checked
----------------------

No database of this run routed without violations, so there is no sign-off, DRC, LVS,
routing check or timing of a finished route here. Whether decap cells placed after routing
break spacing to M1 wires was not checked by a rule deck; the router left no signal wire on
M1 (0 um), only vias onto the cells' pins.
