Run mutants-tests: the surviving mutants against the specification
===================================================================

The function checks were run on commit daa3425 with four jobs::

    signoff run signoff/lionfish_dcc.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-mut
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 352 s
            note: survivor 2 (all): rtl/lf_arbiter.sv:55: u_snoop_issuer.u_arbiter.last[5] stuck at 1 in 'last <= grant[WIDTH-2:0];'
            note: survivor 9 (all): rtl/lf_channel_out.sv:138: bit 3 of a constant inverted in 'if (!rst_n) begin', in the logic of u_channel_out.read_id
            note: survivor 18 (all): rtl/lf_return_buffer.sv:35: '!read_pair' stuck at 1, in the logic of u_rbuf.enable_0
            note: survivor 97 (control): rtl/lf_channel_out.sv:132: '!rst_n' inverted, in the logic of u_channel_out.u_read_gate.enable
            note: survivor 104 (control): rtl/lf_dir_update.sv:110: 'word_dirty || owned' stuck at 1, in the logic of u_completion.dir_victim_todo

The draw is the same as in function-d30 and function-d31. Mutant 29, the go-ahead round robin,
is caught by the bench run ``go_ahead``, and mutant 11 is judged equivalent by the tool. The
five survivors were read against the interface specification, the design plan and the register
ring specification. None of them changes a behaviour that these documents state, so no bench
run was added, and the figures stay as they were.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test can tell it from the RTL
   * - 2
     - snoop issuer round robin, ``last[5]`` set in every cycle without a grant
     - The interface specification fixes the first snoop of a decision at cycle 4 and the order
       of a snoop behind a response to the same socket, but states no order and no bound among
       the snoops of different entries (Victims and snoops, Ordering and races).
   * - 9
     - ``ch_cmd_rd_id`` resets to 8
     - The field differs only while ``ch_cmd_rd_valid`` is 0, and the interface specification
       defines it for a read command only (Channel controller link).
   * - 97
     - the read command register loads in every cycle outside reset and not in reset
     - As for 9, ``ch_cmd_rd_set`` and ``ch_cmd_rd_id`` differ only while ``ch_cmd_rd_valid`` is
       0, and the reset table of the interface specification names only the ready, credit and
       valid outputs (Resets).
   * - 18
     - ``rbuf`` pair 0 enabled in every read of pair 1
     - The read data follows the pair of the last read that K0 asked for, so no port value
       changes, and neither the ports nor the ring registers show SRAM accesses.
   * - 104
     - a clean victim that no socket owns gets ``vic_todo``
     - No victim leaves for such a line, as the interface specification asks (Reads that miss).
       The flag clears in the pass that carries the response, and only while the response queue
       is full does it take a parked pass of its own. The design plan bounds the wait of a
       parked action (2 x ``TRACKER_DEPTH`` - 1 choices) but does not fix the order of passes.

Mutants 2 and 104 do change port timing under load, which the bench runs do not reach. This was
measured with a stress test in a copy of ``tb/`` in the build folder, not kept in the
repository, on the RTL and on copies of it that each carry one mutant's change. The test first
sends ownership reads of lines that all eight sockets share, with ``msh_snp`` ready in 70% of
the cycles, for 3,000 cycles. It then sends read misses whose victims are clean and shared by
two sockets, with ``msh_rsp`` ready in 40% of the cycles, for 3,000 cycles. Every run passed
its checks.

===========================================  ========  ==========  ============
figure                                       RTL       mutant 2    mutant 104
===========================================  ========  ==========  ============
snoops sent                                  2,317     2,317       2,317
longest wait, tag word to first snoop        349       3,303       349
misses finished in the second phase          979       979         980
===========================================  ========  ==========  ============

With mutant 2 the round robin keeps entries 6 to 29 ahead of the lower ones, so entry 5 sent
its first snoop only after the stream had stopped (the last request was taken in cycle 3,512
and the snoop left in cycle 3,816). On the RTL the longest wait was that of entry 29. With
mutant 104 the port trace first differs in the second phase, in the cycles in which responses
and snoops leave, and the rate is the same. The bench run ``dirty_miss`` with mutant 104
(``+signoff_mutant=104`` on the tool's mutant build) gives the same port trace as the RTL in all
4,451 cycles with a transfer, and 0.832 lines a cycle for clean misses whose victims no socket holds,
because their fresh pass clears the flag.

=============================  ================  ================
figure                         function-d31      mutants-tests
=============================  ================  ================
bench runs passing             12 of 12          12 of 12
mutants caught, all            27 of 30          27 of 30
mutants caught, control        18 of 20          18 of 20
coverage, lines                100% (760)        100% (760)
coverage, branches             100% (290)        100% (290)
=============================  ================  ================

Not run: ``make eco1-bench``, since neither ``tb/`` nor the ECO patches changed. ``make
eco1-src`` applied both patches cleanly. Gate-level simulation and the other sign-off checks
were left out by ``--only``.

Snoop order check (run snoop-order)
-----------------------------------

The bench now checks the order of snoops on ``msh_snp`` as the interface specification states it
(Victims and snoops). The scoreboard takes each decision with snoops from the reference model at
its tag word and follows it at the port, once a cycle. It checks that a decision's snoops leave
back to back, lowest socket first, and that every first snoop is the one the rule allows. When
the last snoop of a decision is first at the port, the decision whose cycle 4 is the next cycle
is expected in the cycle after that snoop is taken, or else one of the decisions that wait in
that cycle. A decision whose cycle 4 finds none sending or waiting is expected in cycle 4, or in
the cycle after a snoop held at the port is taken. For each waiting decision, the starts of other
waiting decisions are counted by entry from its cycle 4 to its first snoop, and a second start of
one entry is an error.

The bench run ``snoop_order`` follows ``snoop`` in the seed 4 entry. It sends ownership reads and
misses of lines that up to eight sockets share, with ``msh_snp`` ready in 70% of the cycles, until
26 decisions wait together. It then spaces the requests out, and ends with single snoops while
the port is ready in 20% of the cycles, so that a cycle 4 often meets a held snoop. The run
fails when any kind of decision is too rare to test the rule (fewer than 100 waiting, 20 at once,
5 behind a held snoop or 20 picked for their cycle 4, or fewer than 16 waiting together). On the
RTL it prints::

    cycle 7254: 508 decisions with snoops, 200 started at once (35 behind a held snoop), 42 picked for their cycle 4, 266 waited
    summary: 579 decisions with snoops, 217 started at once (35 behind a held snoop), 72 picked for their cycle 4, 290 waited, longest wait 284 cycles, at most 26 waiting together, at most 1 starts of one other entry during a wait
    BENCH PASS

Mutant 2 keeps ``last[5]`` of the round robin set, so entries above 5 are granted ahead of the
lower ones again and again. The sign-off's mutant run catches it in this run::

    ERROR cycle 1535: snoops of #152 RD_X set 0e0001 tag 0e00 socket 4 txn 36fe27 entry 1 wait from cycle 1450 (tag word at ch_rd in cycle 1446), and entry 6 starts the snoops of a second waiting decision meanwhile (#186 RD_X set 0e0023 tag 0e00 socket 4 txn 36fe2c entry 6, after one in cycle 1486)
    summary: 598 decisions with snoops, 198 started at once (26 behind a held snoop), 79 picked for their cycle 4, 321 waited, longest wait 1735 cycles, at most 26 waiting together, at most 26 starts of one other entry during a wait
    BENCH FAIL 294 errors, first at cycle 1535: ...

Two earlier wordings of the rule were wrong against the RTL, and the check found both on a
contended run. The specification was corrected each time, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - wording
     - false reports on the RTL
     - cause
   * - snoops start in cycle 4 when no other decision sends and the port is free
     - 91, first at cycle 650
     - A decision whose cycle 4 finds only a held snoop at the port starts at once in the RTL.
       The check counted it as waiting, so an entry seemed to start two waiting decisions.
   * - a decision starts at once when every snoop of the decisions that started before it has
       been at the port
     - 392, first at cycle 522
     - Entry 9's cycle 4 (cycle 521) met the last snoop of entry 0 at the port. The RTL picked
       in that cycle the decision whose cycle 4 was the next cycle (entry 10), and entry 9 waited.
       The check expected entry 9 at once in cycle 522 and found entry 10's first snoop.

The rule now stated, in which a decision counts as sending from the cycle in which it is picked
or starts, gives no report on any of the 12 bench runs, on eight more bench seeds of ``snoop`` and
``snoop_order`` and on four more seeds of ``random``. A single-snoop phase of 1,000 cycles with the port ready in 30%
of the cycles gave only 4 decisions behind a held snoop in the coverage build, against the 5
required, so the phase was lengthened and the port slowed as above. Eight bench seeds then gave
19 to 38.

The function checks were run on the branch with four jobs::

    signoff run signoff/lionfish_dcc.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-snp
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 375 s

=============================  ================  ================
figure                         mutants-tests     snoop-order
=============================  ================  ================
bench runs passing             12 of 12          12 of 12
mutants caught, all            27 of 30          28 of 30
mutants caught, control        18 of 20          18 of 20
coverage, lines                100% (760)        100% (760)
coverage, branches             100% (290)        100% (290)
=============================  ================  ================

Survivors 9, 18, 97 and 104 stay as read above. The ECO's bench patch was regenerated on top of
the new ``tb/``, and ``eco/design.json`` runs ``snoop_order`` after ``dirty_miss`` and ``snoop``.
``make eco1-src`` applied both patches cleanly, and ``make eco1-bench THREADS=4`` passed 12 of 12
runs. Not run: gate-level simulation and the other sign-off checks, which ``--only`` left out, and
the ECO's own sign-off.

Command hold check (run command-hold)
-------------------------------------

The bench checks the command fields of ``ch_cmd`` between commands, as the interface
specification states it (Channel controller link, Command slots). In every cycle in which a
slot's valid is 0, its fields must equal those of the slot's last command, or 0 when no command
has left in that slot since ``rst_mem_n``. ``rst_ring_n`` does not clear the expected values.
The fields are checked outside reset only, because the reset clears them at its first
``clk_mem`` edge and the first cycle of a reset can still show the command that the reset cut.
``ch_cmd_wr_data`` is compared with the cycle before in every cycle from the end of the first
reset. It may change in a cycle with ``ch_cmd_wr_valid`` and ``ch_cmd_wr_line`` both 1, in the
first cycle of a reset when ``ch_cmd_wr_line`` is 1, and once more in each reset at a
``clk_mem`` edge where ``rst_mem_n`` is low. A second such change in one reset fails, and so
does any other change. Every run checks both slots at 0 between its first reset and their first
command (about 420 cycles each), and fails when it checks none. The summary line of each run
counts the resets that loaded ``ch_cmd_wr_data`` without a command.

Failure in the coverage build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the check allowed no change of ``ch_cmd_wr_data`` after the first cycle of
a reset. All 12 bench runs passed on the RTL with the plain Verilator build, and so did 150 more
runs (``mem_reset``, ``ring_reset``, ``random``, ``snoop,snoop_order`` and ``dirty_miss``, 30
seeds each), but the sign-off coverage build failed the run ``ring_reset``::

    signoff run signoff/lionfish_dcc.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-cmd
    ERROR coverage     1 of 2 items passed, 135 s
            error run: run test=ring_reset,verilator+rand+reset+2,verilator+seed+9 of lionfish_dcc_tb does not pass: BENCH FAIL 1 errors, first at cycle 11585: ch_cmd_wr_data changed with ch_cmd_wr_valid 0 and ch_cmd_wr_line 0 (278 bits, bits 63:0 a7efc21743f79c68 to 5e1bd2c29deef0e2), ...

Both resets were asserted 0.4 of a cycle into cycle 11583, during a stream of line writes
(``ch_cmd_wr_line`` 1 to sets 080000, 080002 and 080001 in cycles 11581 to 11583). In cycle
11585, the second cycle of the reset, ``ch_cmd_wr_data`` differed from cycle 11584 in 278 bits
while ``ch_cmd_wr_valid`` and ``ch_cmd_wr_line`` were 0. The line register loads at the first
``clk_mem`` edge of the reset when a line write was due at that edge, while the valid output is
already held low, so the data changes without a command.

The specification was amended rather than the RTL. Its paragraph on the command fields now ends
"While ``rst_mem_n`` is asserted, ``ch_cmd_wr_data`` can change once more without a command,
because a line write that the reset cuts off still loads its data at the reset's first edges."
The check follows that sentence and nothing wider. The change is accepted once in each reset,
at any edge where ``rst_mem_n`` is low, which includes the edge that begins the cycle in which
the reset rises. Every other rule of the check is as before. The coverage build now passes
``ring_reset`` and reports the case as it happens::

    cycle 11585: ch_cmd_wr_data changed without a command during rst_mem_n (278 bits), the one change allowed
    summary: command fields checked in 70751 idle slot cycles, 4174 read and 5001 write at 0 after rst_mem_n, 1 resets loaded ch_cmd_wr_data without a command
    BENCH PASS

The other 11 runs of the coverage build, and all 12 runs of the plain build, count 0 such
resets.

Results
~~~~~~~

With the plain Verilator build all 12 bench runs pass on the RTL. Mutants 9 and 97 were applied
by hand to copies of the RTL in the build folder and run with the amended bench, and every one
of the 12 runs fails on each of them. The first lines of the run ``workload`` are::

    mutant 9 (read_id resets to 8)
    BENCH FAIL 419 errors, first at cycle 65: read slot idle: ch_cmd_rd_id 08, expected 00 (no read command since rst_mem_n)

    mutant 97 (read fields load in every cycle outside reset)
    BENCH FAIL 626 errors, first at cycle 65: read slot idle: ch_cmd_rd_set 797eee, expected 000000 ch_cmd_rd_id 1b, expected 00 (no read command since rst_mem_n)

The function checks were run on the branch with four jobs::

    signoff run signoff/lionfish_dcc.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-cmd2
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 383 s
            note: survivor 18 (all): rtl/lf_return_buffer.sv:35: '!read_pair' stuck at 1, in the logic of u_rbuf.enable_0
            note: survivor 104 (control): rtl/lf_dir_update.sv:110: 'word_dirty || owned' stuck at 1, in the logic of u_completion.dir_victim_todo

=============================  ================  =================  =================
figure                         snoop-order       command-hold,      command-hold,
                                                 first check        amended check
=============================  ================  =================  =================
bench runs passing             12 of 12          12 of 12           12 of 12
mutants caught, all            28 of 30          29 of 30           29 of 30
mutants caught, control        18 of 20          19 of 20           19 of 20
coverage, lines                100% (760)        not measured       100% (760)
coverage, branches             100% (290)        not measured       100% (290)
=============================  ================  =================  =================

The ECO's bench patch was regenerated on top of the new ``tb/``, so that every hunk applies at
its place, and ``make eco1-src`` applied both patches cleanly. ``make eco1-bench THREADS=4``
passed 12 of 12 runs. Not run: the ECO's own sign-off (``signoff/lionfish_dcc_eco1.toml``),
which was left out for time, gate-level simulation and the other sign-off checks, which
``--only`` left out, and a mutant of the line register that loads twice in one reset, so the
failure of a second change is not yet shown on a design that makes it.
