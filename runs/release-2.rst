Run release-2: the first routed database, its GDS, views and whole sign-off
===========================================================================

The run took the 30-entry RTL (commit 475e193, unchanged since) from synthesis to GDS, the
hand-off views and a whole sign-off run, in one build folder emptied at its start. The stages
ran with ``make`` from the checkout as it stood when each began: synthesis to placement at
commit 6453182 (``THREADS=8``), the clock tree at 387da99 (``THREADS=8``), routing at 70b71be's
``route.tcl`` (``THREADS=4``, ``ROUTE_THREADS=12``), and the ECO, final database, GDS, views and
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 0027e58. Each later commit changed only the
scripts of the stages after the one it followed, so a clean checkout of 0027e58 rebuilds the
same stages from the same inputs; that rebuild has not been run in one go.

Placement
---------

Placement now sees the skew schedule before the tree: the ideal ``clk_mem`` carries the planned
mean insertion delay (320 ps) and each scheduled group its offset, and the channel outputs
include the network latency, so the channel command registers are pulled to their ports.
Global placement is timing driven at a density of 0.50 (from 0.62, run route-d28). The scan
chains take the skew schedule's groups from the latest clock to the earliest, so a chain never
passes into a later-clocked group::

    place cells: 54147
    place utilization, cells and macros: 53.18 %
    place setup WNS: 9.9 ps
    place setup TNS: 0.0 ps

Clock tree
----------

The clock script builds its own tree for every ``clk_mem`` register: tiles of plain registers,
one branch for each clock gate and scheduled group, regional feeds with repeaters every 120 um,
and short branch nets. On the placement estimate it met every clock target
(``excerpts/release-2-cts-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12021    329.5     33.4         346.0         46.0
    fast      12021    224.4     34.7         243.3         39.6
    channel_commands      603     -100    -83.9 -114.8 to -76.6      -60    -58.7  -78.7 to -54.0
    srams                   8      -70    -65.5  -66.5 to -64.4      -42    -32.5  -33.5 to -31.4
    intake                 71        0      4.1     -0.1 to 5.7        0      0.8     -2.5 to 2.3

    check func slow: setup WNS -10.4 ps, TNS -43.2 ps, hold WNS 7.2 ps
    check func fast: setup WNS 143.2 ps, hold WNS 5.0 ps
    check shift slow: setup WNS 3552.5 ps, hold WNS 7.2 ps
    check shift fast: setup WNS 4107.1 ps, hold WNS 2.4 ps
    cts hold buffers: 8021, 766.8 um2, 7.90 % of cell area (400 and 220 more in the func and shift sessions)

The earlier script of 3d6d7e7 gave 380.4 ps of insertion and 100.6 ps of skew on the same
placement. Its hold repair also left -50 ps at FF on the scan inputs that follow port registers,
because the nets of those registers were held from repair; the script now moves such scan
inputs behind a buffer of their own (``scan_split_*``) before holding the nets.

Routing
-------

Global routing used 26.4% of the M2 to M7 capacity with no overflow (``congestion-release-2.png``).
The detailed router converged where run release-1 had not, and left four violations:

=========  ======  ======  =====  =====  ===  ===  ==  ==  ==========
iteration  0       1       2      3      4    5    8   12  16 to 40
=========  ======  ======  =====  =====  ===  ===  ==  ==  ==========
markers    39,207  10,823  8,800  1,085  390  180  72  11  4
=========  ======  ======  =====  =====  ===  ===  ==  ==  ==========

It took 51 minutes and peaked at 17.1 GB. The four markers are one in each SRAM column: metal
spacing on M4 between the access to ``rd_out[0]`` of the upper SRAM of a pair and the lower
SRAM, because the two SRAMs of each pair abut. The next floorplan leaves a halo between them.

Timing and the ECO
------------------

Extracted parasitics made setup at SS much worse than the placement estimate after the tree
(-115.9 ps, 429 endpoints, mostly clock-gate enables of the ``wbuf`` rows and the channel
outputs). The ECO stage swaps cells to SLVT in place, which keeps every wire, and took it to
-5.8 ps with 295 swaps::

    eco func before slow: setup WNS -115.9 ps, TNS -13447.6 ps, hold WNS -18.2 ps
    eco func before fast: setup WNS 136.1 ps, hold WNS -20.5 ps, TNS -2300.8 ps
    eco func after slow: setup WNS -5.8 ps, TNS -14.5 ps, hold WNS -18.2 ps
    eco func after fast: setup WNS 139.5 ps, hold WNS -20.5 ps, TNS -2310.6 ps

Three ECO attempts failed first and are fixed in the stage. Resizing and hold buffers moved
6,219 cells, and the router then restarted from 1.3 million markers (stopped). Swapping through
the resizer with the global router attached took the wires off the 730 nets of the swapped
cells, which the first sign-off run of this database found as opens; the swaps are now planned
in one session and applied by odb in another. Extraction drops the router's patches, and the
ECO wrote its database after extracting, which left 10,094 corner-spacing markers on M2 to M7;
it now writes first.

Hold after routing misses by up to 20.5 ps at FF, on scan inputs and on mesh inputs, because the
tree's hold repair kept only 5 ps of margin. The next run repairs to 20 ps.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the sign-off command and the project's own
checks on the final database. The first attempt, on the ECO database that had lost 730 nets'
wires and the router's patches, was stopped once those were found; the figures here are from the
second, after the two ECO fixes above. The command's verdict is SIGNOFF FAIL: 22 checks passed,
6 failed, and 6 had nothing to judge (``excerpts/release-2-signoff.txt``):

==============  ============================================================================
check           result
==============  ============================================================================
lock            fail: the configuration's shift-mode entry for the channel outputs set
                ``against = "pin"``, which the locked budgets do not allow (reverted after
                the run)
routing         fail: the 4 M4 spacing markers at the abutted SRAM pairs
ir              fail: VSS drops 3.04% (21.3 mV) at a clock repeater south of ``rbuf`` pair 1,
                at (85.2, 34.6) um, against 3%; VDD passes
slack           fail: setup -6.8 ps at SS (``msh_vic_ready`` into a ``vbuf`` SRAM address),
                -5.8 ps on ``ch_cmd_wr_data`` outputs; hold -20.5 ps at FF in func (348
                endpoints) and shift (363), -11.8 ps at SS
electrical      fail: 291 pins over the 320 ps slew limit at SS, worst 442 ps, on a BUFx10 that
                drives 142 loads; placement judged slew on its own estimate only
sdc             fail: sign-off reads no ``-network_latency_included`` (now set only before the
                tree), and the shift-mode entry above moved the ``ch_cmd_credit_*`` input budget
==============  ============================================================================

Every other check passed: design, bench, coverage, mutants, rtl, equiv, gatesim, structure,
crossings, size, placement, macros, grid, parasitics, corners, clocks, constrained,
exceptions, power, lvs, drc (on 85 of the die's 425 windows, as the command samples them)
and goals. ``runs/signoff.csv`` holds the run's figures as ``--record`` wrote them.

The project's checks after it::

    check-floorplan   pass, 7 of 7
    scan-sim          fail: no simulation model for ICGx5_ASAP7_75t_SL (the clock tree's gate);
                      with every gate master modeled (f8fcf2b) all 16 chains pass on this
                      database, and a chain broken on purpose fails
    four-state        pass
    check-cells       pass: 64,365 cells, SLVT 4.74%, 6,865 hold buffers, 700.6 um2, 7.18%
    skew-report       fail: routed insertion delay 386.7 ps at SS against 350 ps

On the routed database the skew schedule report (``excerpts/release-2-routed-skew.txt``) gives
66.6 ps of skew at SS and 57.8 ps at FF, and every group within 20 ps of its plan (channel
commands -100.5 and -71.2 ps against -100 and -60, SRAMs -74.5 and -41.6 against -70 and -42,
intake 18.2 and 13.6 against 0). The insertion delay grew from 346.0 to 386.7 ps because the
clock tree was judged with its wires on M5 and the router laid them on the layers it chose.

Paths through the tracker logic have +0.9 ps at SS on the routed parasitics (into
``u_tracker.dep[431]``, func mode, one corner loaded), and paths from the entry registers
+60.6 ps.

RTL freeze
----------

None of the misses above calls for an RTL change: each has a flow or constraint cause. The RTL
of commit 475e193 is frozen from this run on. After freeze an RTL change needs a reason from a
report, a review or a failing test.

Not run or not checked
----------------------

- A clean checkout of the final commit was not built in one ``make signoff``; the stages ran at
  the commits named above.
- The hold misses after routing were not repaired: hold buffers need new placement and routing,
  which the ECO stage does not do yet.
- The kit has no antenna rules, so antennas were not judged.
- Sixteen short M2 wire ends went missing from the GDS in the first sign-off attempt (KLayout
  joins short end segments when it reads the DEF). The second attempt's lvs passed, but the
  cause in the GDS writer was not looked into.

The run after it
----------------

The fixes of commit f8fcf2b were started in a second checkout at that commit (``make route
THREADS=4 ROUTE_THREADS=12``) and had reached the routed database when this record was
written. With a halo between the SRAMs of each pair the detailed router finished with no
violation in 24 minutes. The hold repair to 20 ps after the tree cost far more than it should:
14,140 hold buffers (1,391.3 um2, 13.40% of cell area, against the 10% limit), and shift-mode
hold still missed by 26.6 ps at FF (the channel outputs, and 96 cells added). Setup was
-26.8 ps at SS after the tree and -84.5 ps at global route. The margin must come down, and the
hold misses after routing must be mended where they are instead::

    cts hold buffers: 14140, 1391.3 um2, 13.40 % of cell area
    check shift fast: setup WNS 4090.9 ps, hold WNS -26.6 ps, TNS -7147.8 ps
    global route slow setup WNS: -84.5 ps, TNS: -25448.1 ps, hold WNS: 32.4 ps
    detailed route violations: 0
