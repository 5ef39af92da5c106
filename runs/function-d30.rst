Run function-d30: bench, coverage and mutants on the 30-entry RTL
==================================================================

``signoff run signoff/lionfish_dcc.toml -j 8 --only lock,design,bench,mutants,coverage`` on
commit 475e193 with the testbench of this record's commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        14 of 14 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 238 s

Every one of the eleven bench runs passes, and each now starts with both resets at their
minimum length from a random register state (``+verilator+rand+reset+2`` with a seed per run).
The runs writeback, mem_reset and ring_reset, which failed before, pass after the RTL fixes of
the go-ahead, the credit start and the specification's end of the ring reset. Coverage is
100% of lines (754) and branches (287). Mutants and coverage now run in CI.

=========================  =============  =============
figure                     trial runs     function-d30
=========================  =============  =============
bench runs passing         7 of 10        11 of 11
``line_rate``              1.00           1.00
``update_rate``            1.00           1.00
writeback rate             0.46           0.50
dirty miss rate (DR-1)     0.78 (28)      0.83 (30)
mutants caught, all        not run        26 of 30
mutants caught, control    not run        18 of 20
=========================  =============  =============

Five mutants survive and one was judged equivalent by the tool. None of them is answered yet
by a test, and they stay listed here:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - 2
     - snoop issuer round robin, ``last[5]`` stuck at 1
     - only the order of the second and later snoops of a decision changes, and the
       specification leaves that order free
   * - 9, 97
     - reset value and clock gate enable of ``ch_cmd_rd_id``
     - the field has no specified value while ``ch_cmd_rd_valid`` is 0
   * - 18
     - an extra ``rbuf`` read enable
     - the data of that read is never used
   * - 29
     - go-ahead round robin, one bit of the priority mask
     - only the order among waiting go-aheads changes; no run measures the longest wait
       against the bound of 2 x ``TRACKER_DEPTH`` - 1 choices
   * - 104
     - clean, unowned victims flagged for a victim pass
     - the extra pass sends nothing and costs no throughput in the runs
