Run release-5: the SDC read after the parasitics, stopped in the hold ECO
========================================================================

The run took release-4's synthesis, floorplan and placement (their stamps matched, so they were
copied and not run again) through the clock tree, routing and the threshold swaps, at commit
230e2bf, with ``make signoff THREADS=8 ROUTE_THREADS=10`` in its own clone. It was stopped in
the hold ECO's shift-mode session, so that a second detailed route would not run beside run
release-6's, and it has no sign-off.

What changed since run release-4
--------------------------------

- Every repair session reads the SDC after the parasitics. The port budgets count from the
  register nearest the mean arrival, which the SDC picks when it is read. On release-4's routed
  database with sign-off's FF parasitics, a session that read the SDC first picked
  ``u_tracker.g_entry[2].set_q[0]`` and saw ``msh_wb_data[162]`` into ``spare_fields[162]`` at
  +9.17 ps of hold; one that read the parasitics first picked sign-off's register,
  ``u_tracker.g_entry[6].new_word_q[11]``, and saw -11.62 ps, as sign-off did.
- Shift mode times the channel outputs against the ``scan_clk`` pin, as the locked limits now
  ask.
- The threshold swaps run before the hold ECO, which then ends on their timing.
- Leaf buffers are BUFx16f, and the tree stage repairs slew to a 40% margin.

Results
-------

::

    check func slow: setup WNS -29.0 ps, TNS -565.3 ps, hold WNS 16.5 ps
    check func fast: setup WNS 130.8 ps, hold WNS 8.0 ps
    check shift fast: setup WNS 4159.3 ps, hold WNS 6.8 ps
    cts hold buffers: 9557, 923.6 um2, 9.15 % of cell area
    global route after hold repair slow setup WNS: -71.0 ps, hold WNS: 15.0 ps
    global route after hold repair fast setup WNS: 117.7 ps, hold WNS: 5.0 ps
    detailed route time: 3276 s
    detailed route violations: 0
    eco func before slow: setup WNS -122.6 ps, TNS -5221.4 ps
    eco func: 603 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS -17.6 ps, TNS -115.4 ps
    hold eco func before fast: setup WNS 129.8 ps, hold WNS -28.0 ps, TNS -1338.5 ps
    hold eco func: 336 hold buffers added, 1933 nets of them and 491 cells beside them routed again
    hold eco func: the detailed route stopped (DRT-1231) after 606 s; the routed database goes on without the 336 hold buffers

The tree's count of 9,557 includes the scan split buffers, as release-4's 8,948 did; against
release-4 it is 609 more, the input paths that the earlier reference had hidden. With the right
reference the routed database missed hold at FF by 28.0 ps before the ECO, on 1,338.5 ps of
negative slack, where release-4's flow had seen -18.1 ps.

The hold ECO's detailed route stopped on ``u_wbuf.g_row[21].row[3]/D``, a register pin that no
new cell touched (``[ERROR DRT-1231] Pin ... does not have access point``). The stage let the
routed database go on without its buffers, as written, and said so in its report. The stage now
takes the wires off that cell's nets and routes again, up to three times (commit 6ee1a0d).

On the database after the swaps, with the functional ECO's extracted wires, the clock-gate
enable of ``u_channel_out.u_read_gate`` had -1.2 ps at SS (-19.6 ps in release-4's sign-off),
and the worst paths were ``ch_cmd_wr_data`` outputs. A trial of the new sizing step of the hold
ECO on that database, stopped before its detailed route, sized up 117 cells, most of them
output port buffers, and took setup at SS from -17.6 to +0.3 ps, with hold at +4.0 ps after the
hold repair, on the same extracted wires.

The same trial found no net over its slew limit on those wires (``0 nets with load pins over
their slew limit``), where release-4's sign-off had 14 pins on three nets: the wider margin at
the tree repaired them before routing. The trial ran the hold ECO script of commit 70ff440 in a
scratch folder; this run's own hold ECO (commit 230e2bf) had neither the slew nor the sizing step.

Not run
-------

The shift-mode hold ECO, fill, GDS, views and sign-off were not run.
