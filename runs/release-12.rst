Run release-12: release 1.2 rebuilt from a clean clone
=====================================================

Release 1.2 was assembled: run release-11 took its stages up to the clock tree from run
release-7's database. This run built it whole, in a fresh clone of commit 921f591 with an empty
build folder, by ``make signoff THREADS=8 ROUTE_THREADS=10``. It started at 18:29 and reached the
views at 21:20, 2 hours 51 minutes, and the sign-off command ran after them. An earlier attempt
of the same command had been stopped by the machine in the detailed route's last iterations.

Stages
------

Every figure equals run release-7's up to the clock tree and run release-11's from there on::

    synth: 49154 1.93E+04 cells
    floorplan utilization, cells and macros: 52.06 %
    place cells: 54620
    cts cells: 62731
    cts hold buffers: 3521, 359.4 um2, 3.65 % of cell area
    global route after hold repair slow setup WNS: -62.5 ps, TNS: -2523.5 ps, hold WNS: 19.4 ps
    detailed route time: 4168 s
    detailed route violations: 0
    eco func: 257 cells swapped to another threshold, no cell moved
    hold eco func: 11 cells added, 0 resized, 52 nets of them and 15 cells beside them routed again
    hold eco shift: 16 cells added, 0 resized, 79 nets of them and 19 cells beside them routed again
    final slow setup WNS: 4.8 ps, TNS: 0.0 ps, hold WNS: 12.5 ps, TNS: 0.0 ps
    final fast setup WNS: 153.6 ps, TNS: 0.0 ps, hold WNS: 4.4 ps, TNS: 0.0 ps

The detailed route took 4,168 s, against 4,365 s in release-11 on the same machine, and neither
hold ECO route stopped on DRT-1231 or DRT-0206.

.. list-table::
   :header-rows: 1

   * - figure
     - release-11
     - release-12
   * - setup at SS, hold at FF
     - +4.8 ps, +4.4 ps
     - +4.8 ps, +4.4 ps
   * - insertion delay and skew at SS, routed
     - 341.5 ps, 45.2 ps
     - 341.5 ps, 45.2 ps
   * - channel commands, SRAMs, intake at SS
     - -102.5, -72.7, +2.7 ps
     - -102.5, -72.7, +2.7 ps
   * - standard cells, hold-buffer share, SLVT share
     - 63,296, 4.22%, 4.09%
     - 63,296, 4.22%, 4.09%
   * - utilization, routed
     - 56.62%
     - 56.62%

Sign-off
--------

The sign-off command's verdict on the rebuilt database is SIGNOFF PASS, with 29 checks passed
and frozen, antenna, rebuilt, levels and faults not applicable (``excerpts/release-12-signoff.txt``).
Record now passes as well (24 of 24 items within 2% of ``runs/signoff.csv``, which run release-11
wrote), where release-11, writing the file, had nothing to compare. Its figures equal release-11's:
setup slack 4.77 ps at SS, hold slack 4.00 ps, 83.98 mW. The project's seven own checks passed in
the same ``make signoff``, which ended with 8 passed and 0 failed.

Release 1.2 is therefore built whole, from a clean clone, by one ``make signoff`` of the
committed files, and signed off.

Release verdict
---------------

``signoff run signoff/lionfish_dcc.toml --release`` ran once on the same database, with its own
output folder (``excerpts/release-12-release-verdict.txt``). Its verdict is SIGNOFF PASS, with
29 checks passed and the same five not applicable. The release bars allow nothing open, and no
check of the command is open: the two rows of ``signoff/pending`` that release 1.2 leaves,
``dr1_miss_rate`` and ``cell_count``, are the project's own keys, figures of the specification
that the command does not measure, so its release verdict does not see them. They stay unmet:
a stream of misses runs at 0.832 lines a cycle against the design review's 1.0, and the block
has 63,296 standard cells against the estimate of about 48,000.
