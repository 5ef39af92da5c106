Runs release-13 and release-14: ECO 1, the read retry, on release 1.2
====================================================================

Release 1.3 reads an uncorrectable tag word again before it writes the poison marker (design
review RR-3, interface specification, Read retry). The RTL change is ``eco/eco1_rtl.patch``, the
testbench change ``eco/eco1_tb.patch``, and neither touches the frozen RTL of commit 475e193.
The ECO is a stage of its own on release 1.2's final database: the final database of run
release-12, rebuilt by ``make`` from a clean clone. The run was started in a second clone, whose
release build folder is run release-12's, by ``make -o build/lionfish_dcc/final.odb eco1-views
THREADS=4 ROUTE_THREADS=8`` and then ``make signoff``'s ECO half.

The patch
---------

No tool computes a functional patch, and a copy of the changed registers' fan-in cones would
duplicate the allocation compare and the read arbiter (design review E1-3). The ECO's own logic
is written by hand in ``eco/eco1_delta.sv`` from the patched RTL: its inputs are release 1.2's
nets (a register's D or QN pin, a port), its outputs drive the D pins that the patch changes, and
it holds the 55 new registers. ``eco/eco1_synth.tcl`` maps it with the release's library, and
``eco/eco1.tcl`` creates its cells in the database, moves the D pins, places and routes::

    eco1 logic: 417   46.029 cells
    eco1: 100623 fill cells taken off, listed in eco1.fill.txt
    eco1: 133 clock feed nets held
    eco1: 417 cells added, 55 of them registers, 69 register D pins moved
    eco1: 151 ungated leaves in no schedule group, all of scan registers
    eco1: 55 new registers stitched into the scan chains, now of 806 803 804 803 815 816 809 810
          809 803 803 802 802 802 802 802 registers, with 2 new lockup latches
    eco1: 39 buffers added by repair_design on those nets
    eco1: 644 nets of 458 new cells routed again
    eco1: detailed route 0 violations, 1071 s
    eco1: 5 clock feed nets routed again {clk_mem_region6_hub_net, clk_mem_region9_hub_net,
          clk_mem_region11_hub_net, clock_region19_delay_1_net, clock_region20_delay_1_net}

Of the 417 cells, 69 are the one gate ahead of each changed D pin (``c1_valid``, the 30
``c1_select`` bits, the 30 ``issued`` bits and 8 bits of ``ring_out_data``), placed by hand at
their registers so that the release's late D logic passes one AND gate, and 30 are the NAND
gates of the ``issued`` clear. The retry decision takes the decoder's flag through a buffer
beside its driver and decides whether the C0 beat is a first read from the C0 registers alone,
because the C1 select loads come late through the reset tree. The release has no spare cells,
since none were placed, so every cell is new.

Each new register is clocked from an ungated leaf of its own clock (``clk_mem`` or ``clk_ring``)
in no group of the skew schedule, among the eight nearest within 60 um, with at most 24
registers a leaf, and goes into the scan chain of that leaf, after a register of the leaf, in
the chain with the most room. The five clk_ring registers that their own chain could not take
start two other chains, ahead of a lockup latch each. The chains under the tracker took most of
the new registers, and their lengths differ by 14, so ``make scan-sim`` runs with ``--spread 16``
for the ECO.

Equivalence
-----------

On release 1.2's clock tree database, the patched netlist was proved equal to the patched RTL's
synthesis by the sign-off command's ``equiv`` before the run (6 of 6 items). The first trial
failed it: the scan stitch had moved a buffer that fed both a scan input and an ``rbuf`` write
data pin. The stitch now keeps any buffer that serves functional loads, and puts each run of new
registers just ahead of its successor's scan pin.

Timing and hold
---------------

::

    eco func before slow: setup WNS -39.7 ps, TNS -525.7 ps, hold WNS 16.4 ps, TNS 0.0 ps
    eco func: 81 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 16.4 ps, TNS 0.0 ps
    eco shift before fast: setup WNS 4144.5 ps, TNS 0.0 ps, hold WNS -15.1 ps, TNS -77.7 ps
    hold eco func: 25 slew buffers
    hold eco func: 52 cells added, 1 resized, 356 nets of them and 95 cells beside them routed again

    hold eco shift: 31 cells added, 0 resized, 185 nets of them and 50 cells beside them routed again
    eco1 refill: 99997 fill cells of the release in place, 626 left out where new cells stand
    final slow setup WNS: 3.7 ps, TNS: 0.0 ps, hold WNS: 15.1 ps, TNS: 0.0 ps
    final fast setup WNS: 153.7 ps, TNS: 0.0 ps, hold WNS: 4.2 ps, TNS: 0.0 ps

The ECO's own paths went into the timing stage at -39.7 ps, on the ``issued`` and retry flag
loads, and 81 threshold swaps closed them. The hold ECO added 83 cells (25 slew buffers), and
it sized one cell up, because setup stood 0.4 ps below the ECO's 5 ps margin. Against release
1.2 the block has 541 more standard cells (63,837), an SLVT share of 4.20% (4.09%) and a
hold-buffer share of 4.25% (4.22%).

A first run stopped in both hold sessions: a new register's scan input stood on a port
register's output net, the hold ECO's split of that net took a name that its own earlier split
held, and the database went on unchanged with its hold misses and 18 slew misses. That run was
stopped and the stitch changed as above.

The clock feeds
---------------

The ECO never takes the wires off a feed net, but the detailed route's repair moved five of the
133 feeds (E1-4). No hold ECO route moved another (``make feed-wires``: 5 of
133 differ). The skew report on the final database misses the insertion delay::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    321.3     62.2         361.8        100.5
    fast      12068    223.4     51.6         254.7         97.6
    channel_commands      603     -100   -106.2 -112.0 to -100.6      -60    -74.1  -82.0 to -68.5
    MISS insertion delay 361.8 ps at slow exceeds 350 ps

against 341.5 ps and 45.2 ps of skew in release 1.2, with 41.0 ps of clock slew. The cause is
the leaf choice: to keep the chains even, a new register took the leaf, among the eight nearest
within 60 um, whose chain had the most room, and some registers were clocked from leaves up to
60 um away. Their clock wires are long and slow. The rerouted feeds add to it, by an amount not
separated here.

Sign-off
--------

``signoff run signoff/lionfish_dcc_eco1.toml -j 6`` on the final database gave SIGNOFF FAIL, with
19 checks passed (among them equiv, rtl, slack in every mode and corner, routing, drc, lvs,
crossings, structure and placement) and these failed:

- frozen: placement, one start cell moved one site (``_66256_``, sized up by the hold ECO);
  clock_tree, the eight new snapshot registers, whose names the except list's patterns missed
  (the list now names them exactly).
- clocks: the long clock wires above.
- electrical: ``rst_ring_n`` met the ECO's logic with no buffer, since the ECO read the port's
  own net (the ECO now reads the ports after their own buffers).
- goals: cells added 541 (at most 560), removed 0, resized 82 (at most 400), routed again 1,636
  nets (at most 6,000), but moved 1 (at most 0); ``bench_line_rate`` and ``bench_update_rate``
  were not measured, for the reason below.
- bench, gatesim, coverage, mutants, power and ir: the patched sources of this run were copied
  when the run started, before the two rate checks left the sign-off bench, so the ``workload``
  and ``retry_stream`` runs failed on the stream rate, coverage and mutants could not start, and
  power had no workload activity. On the current patches the same bench, coverage and mutants
  pass (CI step ``ci-eco1``: bench 15 of 15, lines and branches 100%, mutants 27 of 30 and 18 of
  20, with release 1.2's five survivors).
- record: ``runs/signoff.csv`` has no row for the ECO yet.

Run release-14
--------------

Run release-14 took the fixes, at commit d4d7406 in a third clone on the same release build
folder: each new register on the nearest leaf of its clock, the ports read after their own
buffers (hold buffers on the two resets, as its first start found when it stopped at once), and
the snapshot registers named in the except list::

    eco1: 55 new registers stitched into the scan chains, now of 806 803 803 803 808 823 805 814
          812 802 802 802 802 802 802 802 registers, with 2 new lockup latches
    eco1: 53 buffers added by repair_design on those nets
    eco1: 648 nets of 472 new cells routed again
    eco1: detailed route 0 violations, 687 s
    eco1: 3 clock feed nets routed again {clk_mem_region6_hub_net, clock_region12_delay_1_net,
          clock_region20_delay_1_net}
    eco func: 55 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps
    hold eco func: 42 cells added, 2 resized, 296 nets of them and 80 cells beside them routed again
    hold eco shift: 38 cells added, 0 resized, 223 nets of them and 62 cells beside them routed again
    final slow setup WNS: -1.3 ps, TNS: -1.3 ps, hold WNS: 14.9 ps, TNS: 0.0 ps
    final fast setup WNS: 153.5 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The clock came close to release 1.2's (``excerpts/release-14-routed-skew.txt``)::

    corner    sinks  mean ps  skew ps  insertion ps  max slew ps
    slow      12068    321.3     52.7         352.3         65.8
    fast      12068    223.3     50.1         253.2         57.0
    MISS insertion delay 352.3 ps at slow exceeds 350 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-12)
     - release-13
     - release-14
   * - setup at SS, final report
     - +4.8 ps
     - +3.7 ps
     - -1.3 ps
   * - insertion delay, skew, clock slew at SS
     - 341.5, 45.2, 41.0 ps
     - 361.8, 62.2, 100.5 ps
     - 352.3, 52.7, 65.8 ps
   * - feeds routed again, at the end
     - 0
     - 5
     - 4 (one more by the hold ECO's route)
   * - standard cells, SLVT share, hold-buffer share
     - 63,296, 4.09%, 4.22%
     - 63,837, 4.20%, 4.25%
     - 63,848, 4.17%, 4.25%
   * - cells added, removed, moved, resized, nets routed again
     - 
     - 541, 0, 1, 82, 1,636
     - 552, 0, 1, 56, 1,566

Release-14 still misses the insertion delay by 2.3 ps and setup at SS by 1.3 ps, four feeds
moved (make feed-wires), and the hold ECO again sized ``_66256_`` up, moving it one site, because
setup stood under the ECO's 5 ps margin. Only part of its sign-off was run before this landing
(``excerpts/release-14-partial-signoff.txt``): equiv, structure and crossings pass; frozen keeps
the clock tree but fails placement on that one cell; goals fail on cells moved 1. Holding the
feeds as fixed wires, and setup repair that moves nothing, are the next work.

What was not done
-----------------

- The feeds were not held as fixed wires during the route. A way of doing it,
  in a scratch session from the DEF, with the held nets made special and the routed nets
  spliced back, was not built.
- The stream rate after a retry is a listed miss (``eco1_stream_rate``): one retry in a
  saturated stream of hits leaves it at 0.937 lines a cycle until the requests pause.
- Release 1.3 has not been built in one ``make signoff`` from a clean clone: this run took run
  release-12's release build folder, and its sign-off was started by hand.
- The project's own checks on this database: ``make feed-wires`` failed (5 feeds), ``make
  check-cells`` and ``make skew-report``'s cell and slew lines are quoted above; ``scan-sim``,
  ``four-state``, ``check-views``, ``ir-columns`` and ``eco1-stream-rate`` were not run on it.
