Run release-1: the first pass through the clock tree and routing
==================================================================

The run took the 30-entry RTL (commit 475e193, unchanged through 3d6d7e7) through the whole
flow in a clean checkout, with the flow scripts of commit a57aa46, by ``make place``, ``make
cts`` and ``make route`` at ``THREADS=4`` and ``ROUTE_THREADS=8``. It stopped in detailed
routing: the router had not converged when the kernel stopped it for want of memory in its
fifth iteration, so no final database,
GDS, views or whole sign-off run exist yet. The checks that need no routing were run by the
sign-off command on the clock tree database.

Placement
---------

Placement met the outline and the scan targets, but not setup with ideal clocks. The worst
paths run again from ``u_tracker.scrub_turn`` to the read credit count (-18.1 ps), which the
placement of trial-d30 had met by 3 ps::

    place cells: 54093
    place utilization, cells and macros: 53.56 %
    place setup WNS: -18.1 ps
    place setup TNS: -150.8 ps

Clock tree
----------

The tree missed insertion delay, skew and the scheduled offsets (excerpt in
``excerpts/release-cts-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    346.9    140.3         434.0         61.5
    fast      12021    255.9    141.3         342.3         54.0
    channel_commands      603     -100    -67.6 -127.8 to -50.7      -60    -45.9  -91.5 to -32.2
    srams                   8      -70   -105.8 -106.8 to -104.6      -42    -75.3  -76.3 to -74.2

The arrivals fall in two groups, 280 to 360 ps and 380 to 434 ps. The late group is the
registers behind clock gates (the tracker entries, ``wbuf`` rows), whose branches were not
balanced against the free ones: the ICGx5 alone takes 145 ps at SS. The channel command
registers behind ``u_channel_out.u_line_gate`` arrive at 315 ps instead of about 220 ps, so the
``ch_cmd_wr_data`` outputs miss by up to 60.6 ps (``excerpts/release-cts-worst-path.txt``). The
clock script that followed the run (commit 3d6d7e7) moves each gate to its registers and pads
every branch to the schedule; on a placed copy of the previous RTL it gave 354.6 ps of
insertion, 55.9 ps of skew and offsets within 15 ps of the table, not yet on this RTL.

Hold repair after the tree used 8,971 hold buffers (915 um2, 9.23% of the standard-cell area,
under the 10% limit but close to it), and shift-mode hold was repaired at SS and FF in
sessions of their own::

    cts setup WNS: -60.6 ps
    cts setup TNS: -10997.9 ps
    cts hold WNS: -7.2 ps
    cts hold buffers: 8971, 915.3 um2, 9.23 % of cell area
    shift slow hold WNS before repair: -226.7 ps
    shift slow hold WNS after repair: 2.8 ps, 231 cells added
    shift fast hold WNS before repair: -70.4 ps
    shift fast hold WNS after repair: 5.0 ps, 672 cells added

Routing
-------

Global routing had no overflow (28% of the M2 to M7 capacity in use). Its hot spots are the
mesh band above the west ``rbuf`` pair and the tracker, and the east channel between ``wbuf``
and ``vbuf`` (``congestion-release-1.png``). Timing on global-route parasitics showed what the
tree had left: -193.3 ps at SS, from the tracker entries (late branch) into the ``wbuf`` SRAMs
(36 ps earlier than planned), and -178 ps on ``ch_cmd_wr_set``. Detailed routing was started
anyway, to learn its run time and its violations on this floorplan, and did not converge:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          76,583      14.5
1          51,477      13.5
2          51,831      11.5
3          38,123      12
4          36,859      stopped at 40% of the iteration
=========  ==========  =========

In the fifth iteration the kernel stopped the router for want of memory (``Out of memory:
Killed process 32648 (openroad.bin) ... anon-rss:16629136kB``), because other OpenROAD and
sign-off jobs on the machine held another 30 GB at the time. The run was not restarted, since
at about 12 minutes an iteration it could not have converged within the session.

The violations are spread over M2 to M5 (shorts, end-of-line keep-outs and cut spacing),
which points at pin access and local density rather than at the global congestion.

Checks on the clock tree database
---------------------------------

``signoff run signoff/lionfish_dcc.toml -D stage=cts_named -j 4 --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,power,ir``
ran on the clock tree database. The first attempt found that the netlist written from it
held a buffer and a net of one name (``clk_mem_channel_commands_hub``), which stops every
netlist check; the clock script now names its nets with a ``_net`` suffix. For this run the
573 colliding nets were renamed in a copy of the database (``cts_named.odb``) by a Tcl loop
(``$net rename [$net getName]_net`` for each net whose name is an instance's)::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 7 items passed
    FAIL  grid         6 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    ERROR power        extraction found no routed net
    ERROR ir           extraction found no routed net

``structure`` listed 56 constant outputs and 28 unread inputs, all bits that the
specification reserves or fixes; they are now listed under ``[[allow]]`` with their reason,
and ``structure`` passes. ``grid`` found 1,806 supply pins of the shift-mode hold buffers on no
net, because the shift hold sessions of a57aa46 ended without ``global_connect``; the later
clock script connects them. Power, IR drop, timing with extracted parasitics, routing, DRC and
LVS were not run.

The later clock script on the same placement
--------------------------------------------

The clock script of commit 3d6d7e7 was run on a copy of this run's placed database (``make
cts`` in a second checkout at 98a4ceb, stages up to placement taken over unchanged). It
balanced the gated branches better but still missed, and its hold repair left the scan paths
unrepaired::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    322.7     92.7         387.0         61.5
    fast      12021    227.3     92.1         293.2         54.0
    channel_commands      603     -100    -42.1 -102.2 to -25.3      -60    -16.3   -61.7 to -2.7
    srams                   8      -70    -81.8  -82.9 to -80.7      -42    -47.1  -48.1 to -46.0
    check func slow: setup WNS -62.7 ps, TNS -11352.8 ps, hold WNS -91.8 ps, TNS -2913.6 ps
    check func fast: setup WNS 55.8 ps, TNS 0.0 ps, hold WNS -64.4 ps, TNS -2820.2 ps
    hold func: WNS before repair -91.4 ps
    hold func: WNS after repair -91.8 ps, 534 cells added, setup WNS -62.7 ps

The worst hold endpoints are scan inputs (``u_tracker.g_entry[2].new_word_q[17]/SI``, -91.8 ps),
so the repair in the two-corner session stopped without fixing them; why is not yet known.
Neither tree was taken further.
