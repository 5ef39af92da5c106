Run trial-r1: the read retry in the RTL, and the SRAM check derate
==================================================================

Commit fcafdb2 put ECO 1's read retry into the RTL and took the SRAMs' setup and hold times
10% larger in both modes' constraints. This run took that commit through the release's flow in
a clone with an empty build folder: ``make cts THREADS=8``, then ``make route THREADS=8
ROUTE_THREADS=8`` and ``make eco THREADS=4``. It was stopped after the threshold ECO, before the
hold ECO, because run trial-r2 (the RTL with the mends of release 1.3's faults) then needed the
one detailed-route slot of the machine. Its RTL is not release 2.0's.

Stages
------

::

    synth: 49221 1.93E+04 cells
    floorplan utilization, cells and macros: 52.12 %
    place cells: 54763
    place setup WNS: -40.7 ps
    cts cells: 62976
    cts setup WNS: -1.8 ps
    cts hold buffers: 3603, 367.7 um2, 3.73 % of cell area
    global route overflow: 0
    global route after hold repair slow setup WNS: -52.7 ps, TNS: -4336.4 ps, hold WNS: 3.4 ps
    global route after hold repair fast setup WNS: 138.6 ps, TNS: 0.0 ps, hold WNS: -2.1 ps
    detailed route time: 6610 s
    detailed route violations: 0
    eco func: 151 cells swapped to another threshold, no cell moved
    eco func after slow: setup WNS -7.7 ps, TNS -10.7 ps, hold WNS -1.9 ps, TNS -1.9 ps
    eco func after fast: setup WNS 159.1 ps, TNS 0.0 ps, hold WNS -5.5 ps, TNS -6.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release-12 (release 1.2)
     - trial-r1
   * - synthesized cells
     - 49,154
     - 49,221
   * - cells after the tree, hold-buffer share
     - 62,731, 3.65%
     - 62,976, 3.73%
   * - global route, setup at SS after hold repair
     - -62.5 ps
     - -52.7 ps
   * - detailed route
     - 0 violations, 4,168 s at 10 threads
     - 0 violations, 6,610 s at 8 threads on a loaded machine
   * - threshold ECO
     - 257 swaps
     - 151 swaps, -7.7 ps left at SS

The SRAM check derate added 5 ps to each SRAM input's hold time. After the tree and its hold
repair every hold path held (+4.0 ps). The routed database left fast-corner hold misses (-5.5
ps in the threshold ECO's report), which the release's hold ECO, not run here, is there to
repair.

The setup paths left after the threshold ECO were read with one corner loaded (SS, the ECO's
extracted parasitics, ``report_checks -group_path_count 8``). The worst are clock-gate enables
of the response queue's slots (-29.1 ps at ``u_rsp_queue.g_slot[0].u_gate.u_cell_copy_7/ENA``),
the old snoop issuer's ``current_bits`` (-18.5 ps), ``msh_snp_data[25]`` (-10.0 ps) and the
read command gate's enable (-7.7 ps). The threshold ECO's own report gives -7.7 ps; the
difference between its figure and this reading was not looked into, since the snoop issuer and
the reset wiring of the response queue change in trial-r2.

Not run: the hold ECO, fill, extraction, views and every sign-off check.
