Trial placement and the tracker depth
=====================================

The first full synthesis and placement of ``lionfish_dcc`` ran on the RTL of commit b67a0a3 at
the plan's 32 entries (run trial-d32), and again after the core's review fixes (commit 8a8c871)
at 32 and at 28 entries (runs trial-d32-fixes and trial-d28). All three used the project's flow
(``make place``, four threads) with scan flops in place of the plain flops and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - TRACKER_DEPTH
     - synthesized cells
     - placed instances
     - utilization
     - WNS ps
   * - trial-d32
     - 32
     - 48,923
     - 53,685
     - 53.5%
     - +1.0
   * - trial-d28
     - 28
     - 46,348
     - 51,131
     - 52.0%
     - -0.6

The tracker is about half of the block: each entry costs about 640 placed instances. The size
target is about 48,000 placed instances, which would need about 23 entries. Below 28 entries a
hit stream falls to depth/28 lines a cycle, and the locked workload goals need 1.0, so 28 is the
smallest depth that meets them. ``TRACKER_DEPTH`` is therefore set to 28, 6.5% above the size
estimate. The core's review fixes shortened the hit loop from 30 to 28 cycles for exactly this
reason; a private rate bench of the core's author measured 1,000 beats in 1,000 cycles at depth 28
and 932 before the fix.

The cost is the rate of a stream of misses, which also holds each entry through the DDR5 fill:
with F cycles from RSP_FILL to WB_FILL it is 28 / (32 + F), about 0.78 at F = 4. The design
review's DR-1 case asks for 1.0 there, so that row stays open with this figure.

The worst placed paths at 28 entries (``excerpts/place-d28-worst-path.txt``) run from the victim
buffer's drain register through its round-robin search to the ``vbuf`` address (-0.6 ps), from
the ``msh_wb`` head through the tracker lookups (+2.5 ps), and from C1 into the merge mask
(+4.5 ps). Placed timing is within the 62 ps allowed at this stage. Hold is -11.8 ps before any
hold repair, which comes with the clock tree.
