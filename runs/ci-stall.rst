Run ci-stall: synthesis hung in a stripped environment
======================================================

One run of ``.ci/run`` started with ``env -i`` and only ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` stopped in the ``ci-flow`` step for 57 minutes, with yosys and
yosys-abc waiting on each other. The same commit passed with the normal environment and an
empty ``HOME``. The hang was reproduced here, traced to the terminal type that ABC's line
editor takes from the environment, and fixed in the synthesis rule of the Makefile.

Reproduction
------------

Synthesis alone (``make build/lionfish_dcc/synth.v THREADS=4``) under the same stripped
environment passed in 46 s in the working clone ``/work/h-ci``. In a fresh clone of commit
921f591 at a longer path, where ``TMPDIR`` (``build/lionfish_dcc/tmp`` of the clone) has 73
characters, it hung. ABC wrote ``output.blif`` 31 s after the start, and after that neither
process used CPU time. It was stopped after 4 min 41 s, and a second attempt was stopped after
30 minutes. The two processes were asleep on the two pipes between them::

    yosys.bin  wchan=anon_pipe_read  fd 5 -> pipe:[30970] (write), fd 6 -> pipe:[30971] (read)
    yosys-abc  wchan=do_select       fd 0 -> pipe:[30970], fd 1 -> pipe:[30971]

Neither waited on a lock, a file in the temporary folder or the standard input of make (which
was ``/dev/null``). The variables that ``env -i`` removes were then tried one at a time on a
32-bit multiplier through the same ``abc`` command (same Liberty and constraint file), with a
60 s limit.

==========================================================  ==========
environment                                                 result
==========================================================  ==========
session environment                                         pass, 2 s
stripped, ``TMPDIR`` of 35 characters or fewer              pass
stripped, ``TMPDIR`` unset (``/tmp``)                       pass
stripped, ``TMPDIR`` of 36 characters or more               hang
stripped with ``LANG`` and ``LC_ALL``                       hang
stripped with ``USER``, ``LOGNAME`` and ``SHELL``           hang
stripped with ``HOME`` empty, ``/root``, unwritable, unset  hang
stripped with ``/usr/local/bin`` last in ``PATH``           hang
stripped with standard input closed                         hang
stripped with ``TERM=xterm``                                pass
stripped with ``TERM=dumb``                                 hang
stripped with ``COLUMNS=1000``                              pass
session environment without ``TERM``                        hang
==========================================================  ==========

The rows that name no ``TMPDIR`` used one of 46 to 65 characters.

Cause
-----

For each ``abc`` command, yosys 0.69 starts ``yosys-abc -s`` and sends it ``empty`` and
``source <TMPDIR>/yosys-abc-XXXXXX/abc.script`` through a pipe. The installed yosys-abc reads
its commands with GNU readline, which echoes each command line to the output that yosys reads.
Without ``TERM``, readline takes a dumb terminal of 80 columns. Such a terminal cannot move the
cursor up, so readline scrolls a line of 79 columns or more sideways and prints only its end.
The prompt and command are 43 characters plus ``TMPDIR``, which gives the limit of 36 characters.
The trace of the hung case (``strace -f``) shows ABC finishing the script and waiting for the
next command, while yosys goes on reading::

    yosys-abc  write(1, "abc 01> ", 8)
    yosys-abc  write(1, "\r<-build/repro/small/tmpd/yosys-abc-qgSq3Q/abc.script", 53)
    yosys-abc  write(1, "YOSYS_ABC_DONE \n", 16)
    yosys-abc  write(1, "abc 08> ", 8)
    yosys      read(6, ...)  no return

With ``TERM=xterm`` the same line wraps instead, the echo keeps ``source`` at its start, and
yosys takes the end marker and closes ABC. The yosys source was not read, so the rule by which
it accepts the marker is inferred from these traces. The machine's environment sets
``TERM=xterm``, which ``env -i`` removes. The path of a CI clone is not chosen by the project,
so a clone whose ``TMPDIR`` has 36 characters or more hangs without ``TERM``, while
``/work/h-ci`` (33 characters) does not.

Fix
---

The synthesis rule runs yosys with ``TERM=dumb COLUMNS=4096`` (commit 711e980). Readline takes
the width from ``COLUMNS`` because a pipe has no window size, so every caller gets the same
terminal and the echo stays whole for any build path. Setting ``TERM`` in ``.ci/run`` was not taken,
because ``make synth`` would still hang for anyone with ``TERM`` unset or dumb. A shorter
``TMPDIR`` would only move the limit. Giving ``abc -exe`` a link to yosys-abc under another name
makes yosys run ABC with ``-f`` and no pipe, which also passed on the multiplier, but yosys
does not document that choice.

The netlist is unchanged. The fixed rule at a 72-character path gave the same ``synth.v``
(SHA-256 311494186ffe) as the rule before the fix at the short path, 49,154 cells and
19,287.8 um2.

Time-out
--------

``SYNTH_TIME_LIMIT`` stops synthesis after that many seconds, and ``ci-flow`` and ``ci-early``
set it to 1200 (commit 91c0cdd). Normal synthesis takes under a minute here. A stage that runs
past its limit prints a line of its own before the failure::

    $ make ci-flow THREADS=4 SYNTH_TIME_LIMIT=5
    flow: synth ran past its time limit and was stopped
    flow: synth failed, see build/lionfish_dcc/synth.log

That run exited with 2 after 12 s. The hang itself, on commit 921f591 with the time-out added
and ``SYNTH_TIME_LIMIT=150`` in the stripped environment, stopped after 150 s with the same
line, and no yosys or yosys-abc process was left.

Results
-------

Each ``.ci/run`` below ran in a fresh clone of commit 91c0cdd with an empty ``HOME`` and its
standard input from ``/dev/null``. The stripped run had only the five variables above, and its
clone's ``TMPDIR`` has 73 characters, so it would have hung without the fix. The other run had
the session environment with ``CI=true``.

=============================================  ========================  ==========================
case                                           before the fix (921f591)  after the fix (91c0cdd)
=============================================  ========================  ==========================
synthesis alone, stripped, long ``TMPDIR``     hung, stopped at 4.7 and  pass, 49 s
                                               30 minutes
``.ci/run``, stripped                          hung 57 minutes (the CI   5 passed, 0 failed,
                                               run)                      1335 s, synthesis 58 s
``.ci/run``, session environment               passed in 16 minutes      5 passed, 0 failed,
                                               (the CI run)              1462 s, synthesis 57 s
=============================================  ========================  ==========================

Both runs closed with ``5 passed, 0 failed`` and exit code 0, and both gave the ``synth.v``
above. They took longer than 16 minutes at ``THREADS=4``, with other placement and routing runs
on the machine (load average about 18 on 15 cores).

What was not checked
--------------------

The log and clone path of the stalled CI run were not available, so its cause is the one
reproduced here, which matches every reported symptom, and not one read from that run. The
``.ci/run`` checks above ran with ``THREADS=4`` instead of 8 (the one line of ``.ci/run`` edited
in each test clone, not committed), because other runs used the machine at the same time. The
thread count plays no part in the hang, since ``synth.tcl`` does not read it. The other tools that CI runs (the ``signoff`` command, OpenROAD, Verilator) were not
searched for the same dependence on ``TERM``, beyond passing in the stripped run.
