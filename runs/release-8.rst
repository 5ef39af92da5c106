Run release-8 (trial): the clock feeds at double width and spacing, stopped in detailed routing
===============================================================================================

The run took run release-7's database after the clock tree (``cts.odb`` and the stages before
it, copied, with their stamps) through ``make signoff THREADS=8 ROUTE_THREADS=10
SIGNOFF_ARGS=--record`` at commit a87bd2b, in its own clone. It tested one change against the
cause that release-7 found for the routed insertion delay: a non-default rule of double width
and double spacing on M4 to M7 for the 133 nets of the regional feeds and the intake feed (the
feed buffer, its delay buffers, repeaters and hub); the early groups' feeds kept the default
rule.

Global route
------------

::

    route: 133 clock feed nets at double width and spacing on M4:M7
    global route overflow: 0
    global route slow setup WNS: -60.2 ps, TNS: -2394.6 ps, hold WNS: 8.3 ps
    global route fast setup WNS: 143.3 ps, TNS: 0.0 ps, hold WNS: -7.0 ps
    global route hold repair: 84 cells added

Release-7 had -70.1 ps and -7,208.0 ps of setup at SS at the same point. These figures come
from the global router's layer estimate; the clock arrivals were not measured.

Detailed route
--------------

The router went from 48,283 violations after its first iteration to 276 after the 17th, and
rose to 536 in the 18th (release-7: 43,804 to 0 in 20). Of the 282 markers written after the
15th, 279 were ``Rect Only``, on 99 M4, 174 M5 and 6 M6 shapes, every one on a net with the
rule (``clk_mem_region1_hub_net`` and the like). The kit's technology file allows only the
widths of each layer's width table: 0.024, 0.12, 0.216 um and up on M4 and M5, 0.032, 0.16 um
and up on M6 and M7. Double width (0.048 and 0.064 um) is in neither, and the router cannot
clear the markers. The run was stopped in the 19th iteration, 65 minutes into the
detailed route; nothing after it ran, and commit 46fa9c4 took the rule out again.

Next
----

A rule of the next legal width (0.12 um on M4 and M5, 0.16 um on M6 and M7, with the 0.072 um
spacing that the M4 spacing table asks of wide metal) cuts the feeds' resistance by five, at
more track use; or the feeds alone on M6 and M7, whose resistance a micron is about 60% of
M4's and M5's in the kit's estimate. Either needs the tree's estimate to time the feeds as they
will be routed, so that the alignment sees the same delays.
