Run place-d28: placement with the fixed outline
===============================================

This run took the RTL of commit cec45c6 (``TRACKER_DEPTH`` 28) through synthesis, scan
replacement, floorplan, power grid, global placement with scan stitching,
resizing and detailed placement. It was made with ``make place THREADS=4``
and checked with ``make check-floorplan``. Timing is estimated from placement
parasitics at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV,
10% on the SRAMs and 38 ps of setup uncertainty.

Results
-------

================================  ============  ============  ============
figure                            synthesis     floorplan     placement
================================  ============  ============  ============
instances (no taps, fill, decap)  46,348        46,436        50,868
standard-cell area (um2)          6,442         7,647         8,160
flops                             12,244        12,244        12,244
scan flops                        none          12,222        12,222
SLVT share of instances           0%            0%            0.13%
utilization, cells and macros     n/a           51.97%        53.29%
setup WNS / TNS (ps)              n/a           n/a           -5.4 / -5.4
hold WNS (ps), ideal clocks       n/a           n/a           -10.7
================================  ============  ============  ============

The outline is now fixed at 246.24 x 164.16 um (core 241.92 x 159.84 um),
sized from this synthesis for 52% at 1.5:1, so that the bump feed points in
the sign-off configuration stay on their straps. The floorplan checks pass::

    PASS  outline aspect           1.500:1 (246.24 x 164.16 um), target 1.5:1 within 2%
    PASS  starting utilization     51.97% (cells 7647 um2, macros 12449 um2, core 38668 um2)
    PASS  macro keep-outs          8 macros, halo 3.024 x 2.160 um, 0 halos unblocked, 0 rows inside, 0 cells inside
    PASS  pin sides                north 1879, south 1223, west 73
    PASS  macro orientation        4 columns, pins of each pair facing its channel
    PASS  routing layers           signals M1 to M7, M8 and M9 supply only
    PASS  scan chains              16 chains of 763 to 764 flops, 12222 scan flops

The 22 flops left out of scan are the reset synchronizer and ``lf_sync``
stages and the ready and credit port registers, all cleared asynchronously.
One lockup latch joins the ``clk_ring`` flops at the head of chain 0 to its
``clk_mem`` flops.

Worst paths
-----------

After placement the worst setup paths start and end in these units
(``build/lionfish_dcc/place.units.txt``)::

    start -> end                                              paths  worst ps
    u_tracker -> u_channel_out                                    3      -5.4
    top.drain_entry -> u_vbuf                                     2       7.3
    top.c1_payload -> u_tracker                                 130       7.5
    port -> top.msh_snp_data                                      5       7.5
    u_tracker -> u_tracker                                       91      10.0

The worst path runs from ``u_tracker.scrub_turn`` through the tracker's read
selection into the credit counter ``u_channel_out.read_count``, 28 cells deep,
with three buffered fanouts of 10 to 41 on the way. It is within the target of
-62 ps, but it is the first candidate for an extra pipeline register if later
stages lose slack.

Causes and fixes on the way
---------------------------

ABC crashed (``ABC failed with status B``, a segmentation fault in ``&nf``)
on the library that yosys 0.69 merges when it is given several Liberty files
or a ``-dont_use`` pattern. The synthesis script now writes one run-time
Liberty file with the barred cells left out and gives ABC only that file.

With ``scan_en`` timed at ``clk_mem``, ``repair_design`` strung its 13,000
loads on a chain of 22 buffers, 1.6 ns deep, and ``repair_timing`` then worked
on 10,245 failing endpoints for the whole run. ``scan_en`` is constant in
functional operation, so the functional SDC now bounds it by a 5 ns
``set_max_delay`` and keeps its hold checks, and shift mode gives it its
5 ns budget.

One TIELO cell drove 56 constant outputs and one TIEHI cell every preset
pin, which left 152 slew violations after placement. The floorplan step now
runs ``repair_tie_fanout``, and the placement step repairs slew again after
legalization. No slew, capacitance or fanout violation is left.

The last two fixes were measured at 32 entries, before the depth changed:

=========================  ==========  =========
figure                     before      after
=========================  ==========  =========
slew violations at place   152         0
setup WNS at place (ps)    -2.4        -5.9
instances at place         54,781      54,932
=========================  ==========  =========

Removing the 4,639 buffers that ABC inserts (``remove_buffers`` before the
floorplan) was also tried at 32 entries (run place-d32-nobuf). It saved 1,730
placed instances, but ``repair_design`` put back 4,960 buffers, cell area grew
by 3% and WNS fell from -5.9 to -29.5 ps, so the flow keeps ABC's buffers.

What was not checked
--------------------

Hold is shown with ideal clocks only; the SRAM clock offsets and hold repair
come with the clock tree. The power grid has passed ``check_power_grid`` on
both supplies, but no IR drop was computed in this run.
