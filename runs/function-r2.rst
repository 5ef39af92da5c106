Run function-r2: bench, coverage and mutants of release 2.0's RTL
=================================================================

Release 2.0's RTL is release 1.3's with the read retry in the RTL itself and the mends of the
faults found in release 1.3 (design review V3-1 to V3-7). Each new bench test was first run on
the RTL of commit fcafdb2, before the mends, and fails there:

.. list-table::
   :header-rows: 1

   * - test
     - fault
     - first failing line on fcafdb2
   * - ``snoop_latency``
     - V3-1, V3-7
     - first snoop at msh_snp of #2 RD_S set 110001 (tag word at ch_rd in cycle 509) not there in
       cycle 514 with the port ready and nothing ahead (the port carried an output caused in
       cycle 510)
   * - ``snoop_wait``
     - V3-1
     - SNP_RECALL of #22 RD_S set 121000 not at msh_snp within 5 cycles of its tag word (cycle
       551) while the stream runs
   * - ``parked_pass`` at 48 entries
     - V3-2
     - RD_X miss (#763 RD_X set 131001) not complete 2664 cycles after its last input in cycle 1499
   * - ``reset_victim``
     - V3-3
     - after rst_mem_n line 1701140012 is not in HBM, and DDR5 holds older data than memory last
       took for it
   * - ``reset_recall``
     - V3-4
     - after rst_mem_n HBM marks line 1801150004 present (clean) with older data than memory last
       took for it
   * - ``make check-resets``
     - V3-5
     - 19 registers, for example rst_ring_n -> u_ring.u_ring_reset_sync.stage_last ->
       u_ring.ring_rst_at_mem_n -> u_ring.mem_crossing_rst_n -> u_ring.u_status.command_take ->
       u_ring.u_status.take_scrub
   * - ``make sram-checks``
     - V3-6
     - library setup time 50.00 ps, expected 55.00 (16 of 16 checks in each mode and corner)

The whole bench of ``design.json`` passed 5 of its 12 runs on fcafdb2.

Bench
-----

``make -f tests/bench.mk bench`` on the merged RTL and bench of commit 2729aaa passed 12 of 12
runs. Its figures::

    FIGURE line_rate 1.00                      (workload)
    FIGURE update_rate 1.00                    (workload)
    FIGURE dirty_miss_rate 0.83                (dirty_miss, 4-cycle fill)
    FIGURE clean_miss_rate 0.83
    FIGURE writeback_rate 0.50                 (writeback)
    FIGURE stream_rate_after 0.937             (retry_stream)
    FIGURE decision_latency 33                 (dirty_miss,snoop,snoop_order,snoop_latency,snoop_wait)
    FIGURE decision_latency_exceptions 43
    FIGURE decision_latency 6                  (set_conflict,reset_victim,reset_recall)
    FIGURE decision_latency_exceptions 1

Every other run's largest decision latency is 4 or 5 with no exception. The exceptions are first
snoops that wait for earlier decisions' snoops, each checked at cycle 4 + n, and are listed as
``snoop_latency`` in ``signoff/pending``. ``dirty_miss`` with ``+fill_latency=12`` gave 0.68
lines a cycle. ``make -f tests/bench.mk bench-deep`` (``parked_pass`` at 48 entries) was run in
a private merge of the three mends before they landed, and passed.

Sign-off function checks
------------------------

::

    signoff run signoff/lionfish_dcc.toml -j 4 --only lock,design,bench,mutants,coverage --out ...
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 507 s
            note: survivor 17 (all): rtl/lf_reset_sync.sv:30: u_ring.u_ring_reset_sync.stage_first_sync is never reset
            note: survivor 18 (all): rtl/lf_return_buffer.sv:35: '!read_pair' stuck at 1, in the logic of u_rbuf.enable_0
            note: survivor 106 (control): rtl/lf_dir_update.sv:110: 'word_dirty || owned' stuck at 1, in the logic of u_completion.dir_victim_todo

The draw caught 28 of 30 (one judged equivalent) and 19 of 20 control mutants. Survivors 18 and
106 are the ones that ``mutants-tests.rst`` read against the specification (there 18 and 104).
Survivor 17 was new: it leaves the clk_mem copy of ``rst_ring_n`` that asserts on an edge never
asserted, and no bench run reset the ring while the command toggle was set with a SCRUB or CLEAR
held. The bench run ``ring_reset_command`` (commit 228719f) does: a CLEAR followed by a
corrected word, a SCRUB whose write has left, and a SCRUB transfer cut in each of 12 ring cycles,
each followed by ``rst_ring_n`` alone. On a copy of the RTL with the mutant's change it fails::

    STATUS after rst_ring_n that followed a CLEAR reads 0000, expected 0004

and on the RTL it passes. The mutant check on that commit (``--only lock,design,bench,mutants``)
passed with mutant 17 caught, 29 of 30 and 19 of 20, and survivors 18 and 106 left.

Seen at 48 entries and not checked by the sign-off bench, which runs at the block's 30: in
``dirty_miss`` after its ``msh_vic`` stall, victims with later tag words take ``msh_vic`` ahead
of earlier ones (victims leave in any order, so no rule is broken); ``rsp_stall`` measures 0.985
lines a cycle after the stall against its 0.995; ``go_ahead`` reaches its watchdog, since its
length grows with the square of the depth.
