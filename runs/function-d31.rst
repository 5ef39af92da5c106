Run function-d31: a bench run for the go-ahead bound, and the mutants that stay
================================================================================

Run function-d30 left six mutants alive. Each was read against the RTL and the specification,
and only one of them changes something that the specification fixes at the ports: mutant 29,
which breaks the go-ahead round robin. The new bench run ``go_ahead`` catches it. The other five
change port values that the specification leaves free, or no port value at all, and they stay.

The run ``go_ahead`` sends a lone WB into every entry, with the entries below it held by misses,
and times its RSP_WB_GO in choice cycles (cycles whose C0 register is empty). The design plan
bounds the wait of a ready parked action at 2 x ``TRACKER_DEPTH`` - 1 choices (Completion
passes). The entries are taken in an order that holds every ordered pair of entries once (901
WBs at 30 entries), so each entry waits once from every position of the go-ahead round robin.
The channel model holds back the return of the WB's own tag word until the go-ahead has left or
the bound has passed, because its fresh pass can also carry the go-ahead and would otherwise hide
a starved parked choice. The run also checks that each WB takes the lowest free entry (design
plan, Allocation). It takes 66,034 cycles.

The commands were run on commit 6453182 with the testbench and ``design.json`` of this record's
commit, each with its own ``--out``::

    signoff run signoff/lionfish_dcc.toml --only bench --out /var/cache/lionfish/h9-bench -j 4
    PASS  bench        15 of 15 items passed, 33 s
    signoff run signoff/lionfish_dcc.toml --only mutants --out /var/cache/lionfish/h9-mutants -j 4
    PASS  mutants      2 of 2 items passed, 176 s
    signoff run signoff/lionfish_dcc.toml --only coverage --out /var/cache/lionfish/h9-cov -j 4
    PASS  coverage     3 of 3 items passed, 39 s

From the ``go_ahead`` log on the RTL, and from the same run with mutant 29::

    cycle 66034: 901 lone go-aheads, worst 1 choices against the bound of 59
    BENCH FAIL 6 errors, first at cycle 62875: RSP_WB_GO of #13025 WB set 0c0360 tag 0600
      socket 6 txn 4c5fff entry 24 not chosen within 59 choices

With mutant 29 the round robin never grants a lone go-ahead in entry 24 after a go-ahead in
entries 24 to 29, and it leaves only with the fresh pass of the WB's tag word. The entry check
was seen to fail on a copy of the tracker, built outside the repository, that never allocates
entry 3 (first error "took entry 4, not the lowest free entry 3"). It also fails with mutant 26.

=============================  ================  ================
figure                         function-d30      function-d31
=============================  ================  ================
bench runs passing             11 of 11          12 of 12
longest lone go-ahead wait     not measured      1 choice (bound 59)
mutants caught, all            26 of 30          27 of 30
mutants caught, control        18 of 20          18 of 20
coverage, lines                100% (754)        100% (760)
coverage, branches             100% (287)        100% (290)
=============================  ================  ================

The line and branch counts follow the RTL of each commit. The draw of mutants is the same 50 as in
function-d30, and mutant 11 is still judged equivalent by the tool.

Mutants that stay
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test can see it
   * - 2
     - snoop issuer round robin, ``last[5]`` stuck at 1
     - Only the order in which parked entries send their snoops changes. A snoop still leaves
       every cycle while one is pending, and a fresh decision does not pass the round robin, so
       the first snoop is still at ``msh_snp`` in cycle 4. The interface specification fixes
       that latency (Latency and throughput) and the order of a snoop behind a response to its
       socket (Ordering and races), but no order or bound among the snoops of different entries.
   * - 9, 97
     - reset value and clock gate enable of ``ch_cmd_rd_id``
     - Both change ``ch_cmd_rd_id`` (and with 97 ``ch_cmd_rd_set``) only while
       ``ch_cmd_rd_valid`` is 0. The interface specification defines these fields for a read
       command only (Channel controller link, Command slots), and its Resets section fixes only
       the ready, credit and valid outputs at a reset.
   * - 18
     - an extra read of ``rbuf`` pair 0
     - The extra read happens only while pair 1 is read, which selects pair 1 for the read data,
       and pair 0 is selected again only after a read of its own. The return buffer's read data
       is therefore the same in every cycle, and only the SRAM pins differ. The tool's proof cuts
       the macros out and could not show this.
   * - 104
     - clean, unowned victims flagged for a victim pass
     - The flag sends no victim, as the interface specification asks (Reads that miss). It
       clears in the pass that carries the response, except when the response queue is full,
       where it can cost one extra parked pass and move other parked actions by a choice. The
       design plan bounds that timing but does not fix it (Completion passes).
