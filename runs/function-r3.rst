Run function-r3: bench, coverage and mutants with the parked-pass mend for a draining channel
=============================================================================================

The tracker left one read and allocation slot empty for a waiting parked action. It made no new
one until a cycle without a beat had reached C0, and that cycle comes back only if every read
keeps the same latency. The mend (design review V4-1, commit dcedd2e) counts the beats that
follow the empty slot. Once TRACKER_DEPTH have followed with C0 still full, reads and
allocations stop until C0 is empty.

The new bench test ``parked_drain`` runs a snoop-free hit stream with the channel model in drain
mode. Each cycle without a read command there returns every later read one cycle sooner, down
to one cycle. The test then adds two reads that recall a modified line, a miss, a WB and a
retried read, 100 cycles apart, each timed against (2 x TRACKER_DEPTH + 4) x
(2 x TRACKER_DEPTH - 1) cycles plus the 4-cycle port allowance.

.. list-table::
   :header-rows: 1

   * - depth
     - bound, cycles
     - RTL of a232dc9 (before the mend)
     - RTL of 6d3a8ae (with the mend)
   * - 30
     - 3,780
     - fails: worst wait 4,277; read 1 that recalls a modified line not complete 3,780 cycles
       after its last input, response and write owed
     - passes: worst wait 62 (read 1), the others 9 or less
   * - 48
     - 9,504
     - fails: worst wait 10,006, the same request
     - passes: worst wait 81

On the RTL before the mend the held requests completed only once the stream stopped. With the
mend, the first choice comes after one stop, within the 2 x TRACKER_DEPTH + 4 cycles that the
plan gives. By then the drain channel's latency has fallen to one cycle, so later gaps are not
closed up.

Runs
----

- ``make -f tests/bench.mk bench`` at commit 6d3a8ae: 12 of 12 runs passed. Every figure equals
  run function-r2's. ``parked_pass_wait`` is 29, ``decision_latency`` is 33 with 43 exceptions
  in the snoop run and 6 with 1 exception in ``set_conflict,reset_victim,reset_recall``, and
  every other run is at 4 or 5 with no exception.
- ``make -f tests/bench.mk bench-deep`` (48 entries, ``parked_pass,parked_drain``): BENCH PASS,
  ``parked_pass_wait`` 32.
- ``signoff run signoff/lionfish_dcc.toml -j 2 --only lock,design,bench,coverage,mutants``, on
  the same RTL and bench::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 484 s
    PASS  coverage     3 of 3 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 1054 s
            note: survivor 18 (all): rtl/lf_return_buffer.sv:35: '!read_pair' stuck at 1, in the logic of u_rbuf.enable_0
            note: survivor 106 (control): rtl/lf_dir_update.sv:110: 'word_dirty || owned' stuck at 1, in the logic of u_completion.dir_victim_todo

  Coverage is 100% of 817 lines and 321 branches. Mutants: 29 of 30 and 19 of 20 caught. The
  two survivors are the ones that ``mutants-tests.rst`` reads. The draw put no mutant in the new
  tracker logic. Holding ``hold_stop`` at 0 gives the RTL before the mend, which ``parked_drain``
  fails (above); no other change of the new logic has been run.

Not run here: gate-level simulation of the new RTL, which comes with its layout (run
release-r5).
