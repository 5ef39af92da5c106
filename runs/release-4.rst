Run release-4: one checkout from synthesis to a whole sign-off
=============================================================

The run took the frozen RTL (475e193) from synthesis to GDS, the hand-off views and a whole
``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``, in a fresh clone with an
empty build folder. Every stage that it kept was built from the inputs of commit b701dba:

- The clone was made at f5f6ebb. Synthesis and the floorplan ran there. The make was then
  stopped by mistake in global placement (a process pattern meant for another run matched it).
  The clone moved to 8a430f3, which adds ``make ir-columns`` only, and the make was started
  again. Its content stamps found synthesis and the floorplan up to date, and global placement
  and placement ran.
- During the clock tree the clone moved to fdb374d (new routing and hold ECO scripts; no
  earlier stage reads them). Routing had just begun when the shift SDC was found wrong, so the
  make was stopped, the clone moved to b701dba (the shift SDC and ``make tracker-loop``), and
  the make was started once more. The clock tree ran again, because it reads the shift SDC, and
  every stage after it ran at b701dba.

So no stage was built from inputs other than b701dba's; the stamps, which hash each stage's
input files and settings, show it. The mistake cost one restart of global placement. A second
mistake, a ``make skew-report`` in another checkout whose database target rebuilt synthesis to
the clock tree in a scratch folder, shared the cores from 16:52 to 17:28 while this run was
routing, so the detailed route's time below is longer than it would be alone.

An earlier run, release-3 (commit 03b9dee, in its own clone), was stopped in its detailed route
to free the cores for this one. Its placement and clock tree gave the same figures as this
run's first clock tree, and its shift-mode hold after the tree (-26.7 ps at FF on ``ch_cmd_rd_set``, the
channel outputs strobed at the mean) led to the shift SDC change that this run then undid (see
Sign-off).

What changed since run release-2
--------------------------------

- Placement and the tree's timing repair fix slew and capacitance with 25% and 20% margins and
  split nets of more than 40 loads (release-2 had 291 slew misses on one 142-load net).
- Clock nets are routed on M4 to M7, whose resistance is near M5's, on which the tree is timed.
- Hold is repaired to 8 ps after the tree (5 ps in release-2), to 5 ps on global-route
  parasitics before the detailed route, and to 2 ps by a hold ECO on the routed database.
- The SLVT swap ECO aims at 5 ps of setup margin.

Placement and clock tree
------------------------

::

    place cells: 54620
    place utilization, cells and macros: 53.30 %
    place setup WNS: -1.4 ps
    place hold WNS: -0.1 ps
    check func slow: setup WNS -13.3 ps, TNS -468.2 ps, hold WNS 20.4 ps
    check func fast: setup WNS 139.5 ps, hold WNS 4.0 ps
    check shift slow: setup WNS 3488.4 ps, hold WNS 19.8 ps
    check shift fast: setup WNS 4112.1 ps, hold WNS 8.0 ps
    cts hold buffers: 8948, 861.4 um2, 8.71 % of cell area (405 and 59 more in the func and shift sessions)

On the placement estimate the tree missed two of its targets, which it had met in release-2 on
the placement of that run (``excerpts/release-4-cts-skew.txt``): insertion delay 361.0 ps at SS
against 350 ps, and the channel command group at -75.3 ps against its planned -100 ps (more than
20 ps off). Skew was 52.7 ps at SS. The clock script did not change; the placement did (the
slew and fanout margins), and why the channel command branch no longer reaches its offset was
not looked into in this run.

Routing and the hold ECO
------------------------

Global routing used 26.61% of the M2 to M7 capacity with no overflow
(``congestion-release-4.png``). On its parasitics setup was -62.8 ps at SS, and hold -7.9 ps
at FF; 88 hold buffers took hold to +5.0 ps. The detailed router finished with no violation:

=========  ======  =====  =====  ===  ===  ==  ==  ==  =
iteration  0       1      2      3    4    5   6   7   8
=========  ======  =====  =====  ===  ===  ==  ==  ==  =
markers    37,665  9,969  8,140  682  187  37  23  23  0
=========  ======  =====  =====  ===  ===  ==  ==  ==  =

It took 2,618 s and peaked at 17.6 GB. On the extracted wires hold at FF was -18.1 ps again
(107 endpoints), so the new hold ECO stage ran::

    hold eco func before slow: setup WNS -125.7 ps, hold WNS 1.1 ps, TNS 0.0 ps
    hold eco func before fast: setup WNS 135.9 ps, hold WNS -18.1 ps, TNS -542.4 ps
    hold eco func: 84 hold buffers added, 490 nets of them and 118 cells beside them routed again
    hold eco func: detailed route 0 violations, 902 s
    hold eco shift before fast: setup WNS 4035.1 ps, hold WNS 2.0 ps, TNS 0.0 ps
    hold eco shift: no hold miss, no change

Tried first on release-2's routed database, the same stage added 655 buffers, and the router
stopped in its third pass on a register pin with no access point (DRT-1231), on a net that the
ECO had not touched; the stage now lets the routed database go on unchanged when that happens,
which was seen on that database. It did not happen in this run.

The SLVT swap ECO then took setup at SS from -125.9 to -19.6 ps with 726 swaps, and left
-0.7 ps of hold at FF on the flow's own timing.

Sign-off
--------

The command's verdict is SIGNOFF FAIL: 22 checks passed, 3 failed and 3 were open
(``excerpts/release-4-signoff.txt``; ``runs/signoff.csv`` holds the figures):

==============  ============================================================================
check           result
==============  ============================================================================
routing         fail only on the pending row of release-2's four markers: the route is clean
ir              fail only on the pending row of release-2's VSS miss: VDD drops 1.49% and VSS
                2.64%, against 3%
clocks          fail: clock-pin slew 60.008 ps at TT against 60 ps, one pin of 12,859
slack           open: setup -19.6 ps at SS on the clock-gate enable of
                ``u_channel_out.u_read_gate`` (the early channel command group) and -7.5 ps on
                47 ``ch_cmd_wr_data`` outputs; hold -11.6 ps at FF in func (412 endpoints) and
                -13.4 ps in shift (479), on ``msh_wb_data`` and ``msh_wb_mask`` inputs into
                ``u_wb_intake.spare_fields``
electrical      open: 14 pins over the 320 ps slew limit at SS, worst 336 ps (291 pins, worst
                442 ps, in release-2)
sdc             open: the shift-mode ``-min`` of +5 ns on the functional outputs breaks the
                locked budgets, which hold every output to a ``-min`` of at most 0
==============  ============================================================================

Every other check passed, lock and drc among them. The routing and ir rows were removed after
the run, and the shift SDC set back to ``-min 0`` (9d6c555). ``signoff run --only sdc,slack`` on
this run's database with that SDC (commit 679ac2a) passed sdc, and its slack adds the channel
outputs' shift hold: -14.0 ps at FF on 464 outputs and -4.0 ps at TT on 36
(``shift_channel_outputs`` in ``signoff/pending``); the sdc row was removed after it.

The hold misses at FF are on input ports. Sign-off's input budgets at FF count from
``u_tracker.g_entry[6].new_word_q[11]``, clocked at 212.5 ps; a session of the flow on the same
database with ``final.spef`` counts from a register at 233.3 ps (fast corner alone) or 238.9 ps
(both corners, as the hold repairs run), so the flow saw those paths 21 to 26 ps better than
sign-off: ``msh_wb_data[162]`` into ``spare_fields[162]`` has +9.2 ps and +14.7 ps there, and
-11.6 ps in sign-off. Why the reference register differs was not found.

The worst channel output, ``ch_cmd_wr_data[163]`` at -7.5 ps, is taken apart term by term in
``excerpts/release-4-output-budget.txt``. Its clock-to-output, output stage and wire take
122.3 ps of nominal delay against the 132.9 ps of the plan's budget, but its clock arrives at
267.7 ps against the planned 250 ps. The register lies at the late end of the channel command
group, whose routed arrivals at SS span -114.2 to -71.9 ps around a mean offset of -84.3 ps.

The project's checks after it::

    check-floorplan   pass, 7 of 7
    scan-sim          pass: every one of the 16 chains shifts a pattern to scan_out
    four-state        pass
    check-cells       pass: 65,851 cells, SLVT 5.65%, 7,808 hold buffers, 796.9 um2, 8.01%
    skew-report       fail: routed insertion delay 381.4 ps at SS against 350 ps
    ir-columns        pass: worst VSS 2.64% in the rbuf pair 1 column, 1.77% outside the columns

The routed skew schedule report (``excerpts/release-4-routed-skew.txt``) gives 77.3 ps of skew
at SS and 71.5 ps at FF, and every group within 20 ps of its plan (channel commands -84.3 and
-58.1 ps against -100 and -60, SRAMs -87.3 and -53.0 against -70 and -42, intake 1.9 and 3.8
against 0). Routing the clock on M4 to M7 did not bring the routed insertion delay down to the
estimate: it grew from 361.0 to 381.4 ps, and the clock slew at the sinks reached 63.6 ps at SS.

``make tracker-loop`` on the routed database: +33.1 ps into ``u_tracker.dep`` at SS, and +393.4
ps on the paths from the entry registers into it.

Not run or not checked
----------------------

- The kit has no antenna rules, so antennas were not judged.
- The shift SDC of 9d6c555 (``-min 0``) ran through sign-off's sdc and slack checks only, on
  this run's database; the other checks that read it (constrained, exceptions, clocks,
  electrical) were not run with it.
- The cause of the different reference register at FF, and of the clock tree's lost offset and
  insertion delay on this placement, were not looked into.
